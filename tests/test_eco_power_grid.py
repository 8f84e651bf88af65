#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "eco_power_grid.py")

GRID = [
    "+ ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5000 270 )",
    "NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5000 270 )",
    "NEW M5 216 + SHAPE STRIPE ( 1200 0 ) ( 1200 4000 )",
    "NEW M2 0 + SHAPE STRIPE ( 1200 270 ) via2_3_216_18",
    "NEW M8 600 + SHAPE STRIPE ( 0 2400 ) ( 5000 2400 )",
]


def write_def(folder, name, lines, via="- via2_3_216_18 + VIARULE M2_M3 + CUTSIZE 18 18 ;"):
    wiring = "\n      ".join(lines)
    text = (f"VERSION 5.8 ;\nDESIGN sbe ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"VIAS 1 ;\n{via}\nEND VIAS\n"
            f"SPECIALNETS 2 ;\n    - VDD ( * VDD ) + USE POWER\n      {wiring} ;\n"
            f"    - VSS ( * VSS ) + USE GROUND\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5000 0 ) ;\n"
            f"END SPECIALNETS\nEND DESIGN\n")
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(base, eco):
    result = subprocess.run([sys.executable, CHECK, "--base", base, "--eco", eco], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip())
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        base = write_def(folder, "base.def", GRID)
        same = write_def(folder, "same.def", GRID)
        upper = write_def(folder, "upper.def", GRID[:4] + ["NEW M8 600 + SHAPE STRIPE ( 0 2500 ) ( 5000 2500 )"])
        moved = write_def(folder, "moved.def", GRID[:2] + ["NEW M5 216 + SHAPE STRIPE ( 1300 0 ) ( 1300 4000 )"] + GRID[3:])
        dropped = write_def(folder, "dropped.def", GRID[:3] + GRID[4:])
        redefined = write_def(folder, "redefined.def", GRID, via="- via2_3_216_18 + VIARULE M2_M3 + CUTSIZE 20 18 ;")
        empty = os.path.join(folder, "empty.def")
        with open(empty, "w") as handle:
            handle.write("VERSION 5.8 ;\nDESIGN sbe ;\nEND DESIGN\n")

        # equal lower layers pass, whatever M8 holds
        failures += run(base, same) != 0
        failures += run(base, upper) != 0

        # a moved strap, a lost via, a changed via and unreadable input fail
        failures += run(base, moved) == 0
        failures += run(base, dropped) == 0
        failures += run(base, redefined) == 0
        failures += run(base, empty) == 0
        failures += run(base, os.path.join(folder, "missing.def")) == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
