#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import views_timing

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(views_timing.PLATFORM, "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                  "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                  "fakeregfile_64x64.lef")]
MODES = ["func", "shift"]

SCRIPT = """
foreach lef {@LEFS@} { read_lef $lef }
read_def @DEF@
foreach lib {@LIBRARIES@} { read_liberty $lib }
set ::clock_tree_built @TREE@
read_sdc @SDC@
puts "ENDPOINTS [sta::endpoint_count]"
check_setup -unconstrained_endpoints -verbose > @LIST@
"""


def run_mode(layout, constraints, work, mode, tree_built):
    listing = os.path.join(work, f"unconstrained_{mode}.rpt")
    script_path = os.path.join(work, f"{mode}.tcl")
    log_path = os.path.join(work, f"{mode}.log")
    for path in (listing, log_path):
        if os.path.exists(path):
            os.unlink(path)
    script = (SCRIPT.replace("@LEFS@", " ".join(LEFS)).replace("@DEF@", layout)
              .replace("@LIBRARIES@", " ".join(views_timing.kit_liberty("SS")))
              .replace("@TREE@", "1" if tree_built else "0")
              .replace("@SDC@", os.path.join(constraints, f"sbe_{mode}.sdc"))
              .replace("@LIST@", listing))
    with open(script_path, "w") as handle:
        handle.write(script)
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script_path], stdout=log,
                                stderr=subprocess.STDOUT, cwd=REPO).returncode
    with open(log_path) as handle:
        text = handle.read()
    problems = []
    if status != 0:
        problems.append(f"the timer exited with {status} (log {log_path})")
    problems += [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    count = re.findall(r"^ENDPOINTS (\d+)$", text, re.M)
    if len(count) != 1:
        problems.append(f"no endpoint count in {log_path}")
    if not os.path.isfile(listing):
        problems.append(f"no list of unconstrained endpoints ({listing})")
        return problems, None, None
    unconstrained = []
    stated = []
    with open(listing) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$", name)
            if match:
                stated.append(int(match.group(1)))
                continue
            if " " in name:
                problems.append(f"{listing}: unparsed line '{name}'")
                continue
            unconstrained.append(name)
    if stated and stated != [len(unconstrained)]:
        problems.append(f"{listing}: the timer counts {stated} unconstrained endpoints and lists {len(unconstrained)}")
    return problems, int(count[0]) if len(count) == 1 else None, unconstrained


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/sbe")
    parser = argparse.ArgumentParser(description="Endpoints that each mode's constraints leave untimed.")
    parser.add_argument("--def", dest="layout", default=os.path.join(build_dir, "3_place.def"))
    parser.add_argument("--work", default=os.path.join(build_dir, "mode_endpoints"))
    parser.add_argument("--constraints", default=os.path.join(REPO, "constraints"))
    parser.add_argument("--propagated", action="store_true", help="the layout holds a clock tree")
    arguments = parser.parse_args()

    for path in [arguments.layout] + LEFS:
        if not os.path.isfile(path):
            print(f"FAIL input: no file {path}")
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    layout = os.path.abspath(arguments.layout)
    work = os.path.abspath(arguments.work)
    with ThreadPoolExecutor(len(MODES)) as pool:
        results = dict(zip(MODES, pool.map(lambda mode: run_mode(layout, os.path.abspath(arguments.constraints), work, mode, arguments.propagated), MODES)))

    status = 0
    for mode in MODES:
        problems, total, unconstrained = results[mode]
        for problem in problems:
            print(f"FAIL {mode}: {problem}")
            status = 1
        if total is None or unconstrained is None:
            continue
        verdict = "PASS" if not unconstrained else "FAIL"
        if unconstrained:
            status = 1
        print(f"{verdict} {mode}: {total - len(unconstrained)} of {total} endpoints timed, {len(unconstrained)} unconstrained")
        for name in unconstrained[:5]:
            print(f"      {name}")
    return status


if __name__ == "__main__":
    sys.exit(main())
