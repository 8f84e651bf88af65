#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_views.py")
BUILD = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(REPO, "build", "sbe")))
VIEWS = os.path.join(BUILD, "views")


def copy_of_views(name):
    folder = os.path.join(BUILD, "views_test", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(VIEWS):
        if os.path.isfile(os.path.join(VIEWS, entry)):
            os.symlink(os.path.join(VIEWS, entry), os.path.join(folder, entry))
    return folder


def broken_sdc(folder, mode, corner, change):
    with open(os.path.join(VIEWS, f"sbe_{mode}_{corner}.sdc")) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise ValueError(f"the change to sbe_{mode}_{corner}.sdc found nothing to change")
    path = os.path.join(folder, f"broken_{mode}_{corner}.sdc")
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def run(folder, *words):
    command = [sys.executable, CHECK, "--build", BUILD, "--views", folder, "--reference", os.path.join(VIEWS, "arrival"),
               "--jobs", "1"] + list(words)
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def late_arrival_moved(text):
    return re.sub(r"^set clk_arrival_late ([\d.]+)$", lambda match: f"set clk_arrival_late {float(match.group(1)) + 3:.3f}",
                  text, flags=re.M)


def signoff_sourced(text):
    return text.replace("# port budgets count", "source /opt/signoff/sdc.tcl\n# port budgets count", 1)


def enable_on_port(text):
    lines = [line for line in text.splitlines() if "lib_pin_name == SE" not in line]
    return "\n".join(lines).replace("set_case_analysis 1 [get_ports scan_mode]",
                                    "set_case_analysis 1 [get_ports scan_en]\nset_case_analysis 1 [get_ports scan_mode]") + "\n"


def main():
    if not os.path.isfile(os.path.join(VIEWS, "arrival", "reference_func_SS.json")):
        print(f"FAIL  no views in {VIEWS}: make revision-views first")
        return 1

    cases = []

    # an arrival 3 ps late, a sign-off file sourced, and shift held by the port, where the gates stop the clock
    for name, mode, change in (("late_arrival", "func", late_arrival_moved), ("sourced_signoff", "func", signoff_sourced),
                               ("enable_on_port", "shift", enable_on_port)):
        folder = copy_of_views(name)
        sdc = broken_sdc(folder, mode, "SS", change)
        cases.append((name, folder, ["--sdc", sdc, "--modes", mode, "--corners", "SS", "--skip", "liberty,lef,final"]))

    # a missing Liberty model and a LEF cut short
    folder = copy_of_views("missing_liberty")
    os.unlink(os.path.join(folder, "sbe_FF.lib"))
    cases.append(("missing_liberty", folder, []))
    folder = copy_of_views("short_lef")
    os.unlink(os.path.join(folder, "sbe.lef"))
    with open(os.path.join(VIEWS, "sbe.lef")) as source, open(os.path.join(folder, "sbe.lef"), "w") as target:
        target.write(source.read()[:200000])
    cases.append(("short_lef", folder, ["--skip", "liberty,timing,final"]))

    failures = 0
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = [(name, pool.submit(run, folder, *words)) for name, folder, words in cases]
        for name, job in results:
            status, output = job.result()
            caught = status != 0 and "FAIL" in output
            failures += not caught
            print(f"{'PASS' if caught else 'FAIL'}  {name}: the check {'fails' if caught else 'passes'}")
            for line in output.splitlines():
                if line.startswith("FAIL"):
                    print(f"      {line[:200]}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
