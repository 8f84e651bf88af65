#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BROKEN_FILE = "rtl/sbe_tracker.sv"
RESET_BRANCH = "      if (!rst_n) begin\n        valid_q <= 1'b0;\n        held_q <= 1'b0;\n"
WITHOUT_HOLD_RESET = "      if (!rst_n) begin\n        valid_q <= 1'b0;\n"


def run(files, work):
    command = ["make", "--no-print-directory", "-C", REPO, "x-check", f"X_CHECK_FILES={' '.join(files)}",
               f"X_CHECK_DIR={work}"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode, result.stdout


def main():
    with open(os.path.join(REPO, "design.json")) as handle:
        rtl_files = json.load(handle)["files"]
    work = os.path.join(REPO, "build", "dft", "test_x_check")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))
    failures = 0

    # the RTL as it stands
    status, _ = run([os.path.join(REPO, path) for path in rtl_files], os.path.join(work, "good"))
    failures += status != 0

    # the read hold flop of the tracker without its reset
    copies = []
    for path in rtl_files:
        copy = os.path.join(work, "rtl", os.path.basename(path))
        shutil.copyfile(os.path.join(REPO, path), copy)
        copies.append(copy)
    broken = os.path.join(work, "rtl", os.path.basename(BROKEN_FILE))
    with open(broken) as handle:
        text = handle.read()
    if text.count(RESET_BRANCH) != 1:
        print(f"FAIL {BROKEN_FILE} no longer has the expected reset branch")
        return 1
    with open(broken, "w") as handle:
        handle.write(text.replace(RESET_BRANCH, WITHOUT_HOLD_RESET))
    status, output = run(copies, os.path.join(work, "broken"))
    failures += status == 0
    failures += "X rdp_hold" not in output

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
