#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "layout_figures.py")

DEF = """VERSION 5.8 ;
DESIGN sbe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - hop ( first QN ) ( second SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 4000 * )
      NEW M3 ( 4000 1000 ) ( * 3000 ) ;
    - other ( first D ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 2000 * ) ;
END NETS
END DESIGN
"""

MAP = "x0,y0,x1,y1,value (%)\n0,0,1,1,95\n1,0,2,1,50\n100,0,101,1,99\n"


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        layout = os.path.join(folder, "good.def")
        with open(layout, "w") as handle:
            handle.write(DEF)
        congestion = os.path.join(folder, "map.csv")
        with open(congestion, "w") as handle:
            handle.write(MAP)
        status, output = run(["--def", layout, "--congestion", congestion, "--band", "0", "82"])
        failures += status != 0
        failures += "scan_wire_um                 5.0" not in output
        failures += "signal_wire_um               7.0" not in output
        failures += "band_gcells_at_90_pct        1" not in output

        broken = os.path.join(folder, "broken.def")
        with open(broken, "w") as handle:
            handle.write(DEF.replace("    - other", "    other"))
        failures += run(["--def", broken])[0] == 0
        bad_map = os.path.join(folder, "bad.csv")
        with open(bad_map, "w") as handle:
            handle.write(MAP + "1,1,2,two,3\n")
        failures += run(["--def", layout, "--congestion", bad_map])[0] == 0
        failures += run(["--def", os.path.join(folder, "missing.def")])[0] == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
