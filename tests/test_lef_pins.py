#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "lef_pins.py")

LEF = """MACRO sbe
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.084 ;
    END
  END clk
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.000 0.084 2.024 ;
    END
  END out
END sbe
"""


def run(first, second):
    result = subprocess.run([sys.executable, SCRIPT, first, second], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = {
            "same": LEF,
            "moved": LEF.replace("RECT  1.000 0 1.024", "RECT  1.096 0 1.120"),
            "layer": LEF.replace("LAYER M4", "LAYER M6"),
            "missing": LEF.replace("  PIN out", "  PIN other").replace("  END out", "  END other"),
            "size": LEF.replace("SIZE 10 BY 20", "SIZE 10 BY 21"),
        }
        paths = {}
        for name, text in cases.items():
            paths[name] = os.path.join(folder, name + ".lef")
            with open(paths[name], "w") as handle:
                handle.write(text)
        failures += run(paths["same"], paths["same"]) != 0
        for name in ("moved", "layer", "missing", "size"):
            failures += run(paths["same"], paths[name]) == 0
        failures += run(paths["same"], os.path.join(folder, "none.lef")) == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
