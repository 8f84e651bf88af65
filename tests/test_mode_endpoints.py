#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "mode_endpoints.py")
BUILD = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(REPO, "build", "sbe")))
WORK = os.path.join(BUILD, "mode_endpoints_test")
PORT_ENABLE = "set_case_analysis 1 [get_ports scan_en]"


def enable_on_port(folder):
    path = os.path.join(folder, "sbe_shift.sdc")
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if "lib_pin_name == SE" not in line]
    if len(kept) != len(lines) - 2:
        raise ValueError(f"{path}: expected two case lines on SE pins, found {len(lines) - len(kept)}")
    kept.insert(kept.index("set_case_analysis 1 [get_ports scan_mode]"), PORT_ENABLE)
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def main():
    layout = os.path.join(BUILD, "6_final.def")
    if not os.path.isfile(layout):
        print(f"FAIL no layout {layout}")
        return 1
    shutil.rmtree(WORK, ignore_errors=True)
    constraints = os.path.join(WORK, "constraints")
    shutil.copytree(os.path.join(REPO, "constraints"), constraints)
    enable_on_port(constraints)
    result = subprocess.run([sys.executable, CHECK, "--def", layout, "--propagated", "--constraints", constraints,
                             "--work", WORK], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    shift = [line for line in lines if line.startswith("FAIL shift:") and "unconstrained" in line]
    func = [line for line in lines if line.startswith("PASS func:")]
    if result.returncode != 0 and shift and func:
        print(f"PASS scan_en held on the port is caught: {shift[0]}")
        return 0
    print("FAIL scan_en held on the port is not caught")
    print(result.stdout + result.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
