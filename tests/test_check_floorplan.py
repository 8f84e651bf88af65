#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")


def run_check(def_file):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file], capture_output=True, text=True)
    return result.returncode, result.stdout


def move_pin_east(text, pin):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = die.group(3)
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{east} {match.group(3)}{match.group(4)}W", text, count=1)
    assert count == 1, f"pin {pin} not found"
    return moved


def main():
    build_dir = os.environ.get("BUILD_DIR", os.path.join(REPO, "build", "sbe"))
    placed = os.path.join(build_dir, "3_place.def")
    with open(placed) as handle:
        text = handle.read()
    failures = 0

    status, output = run_check(placed)
    print(f"placed design: exit {status}")
    failures += status != 0

    with tempfile.TemporaryDirectory() as folder:
        moved = os.path.join(folder, "pin_on_east_edge.def")
        with open(moved, "w") as handle:
            handle.write(move_pin_east(text, "fab_wr_valid"))
        status, output = run_check(moved)
        print(f"fab_wr_valid moved to the east edge: exit {status}")
        print("".join(line + "\n" for line in output.splitlines() if line.startswith("FAIL")), end="")
        failures += status == 0 or "FAIL pin sides" not in output

        cut = os.path.join(folder, "cut_short.def")
        with open(cut, "w") as handle:
            handle.write(text[: len(text) // 3])
        status, output = run_check(cut)
        print(f"DEF cut short: exit {status}")
        failures += status == 0

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
