#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "slvt_share.py")


def write_def(folder, name, masters):
    lines = [f"    - cell{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDESIGN sbe ;\nCOMPONENTS {len(masters)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
    return path


def run(path):
    result = subprocess.run([sys.executable, CHECK, "--def", path], capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        low = write_def(folder, "low.def", ["INVx1_ASAP7_75t_L"] * 7 + ["INVx1_ASAP7_75t_SL"] * 3 + ["TAPCELL_ASAP7_75t_L"] * 5)
        high = write_def(folder, "high.def", ["INVx1_ASAP7_75t_L"] * 6 + ["INVx1_ASAP7_75t_SL"] * 4)
        failures += run(low) != 0
        failures += run(high) == 0
        failures += run(os.path.join(folder, "missing.def")) == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
