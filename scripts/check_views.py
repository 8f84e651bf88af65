#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from views_timing import CORNERS, FIGURES, MODES, PLATFORM, errors_of, figures_of, run_tool, time_delivered

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
SLACK_TOLERANCE = 1.0
LAYOUT_TOLERANCE = 0.1
TOOL_TOLERANCE = 2.0


def check_liberty(views, work, corner, ports):
    path = os.path.join(views, f"sbe_{corner}.lib")
    script = f"""
read_liberty {path}
set cell [get_lib_cells sbe_{corner}/sbe]
puts "FIGURE cells [llength $cell]"
puts "FIGURE pins [llength [get_lib_pins -quiet sbe_{corner}/sbe/*]]"
"""
    status, log = run_tool(["sta", "-no_init", "-exit"], script, os.path.join(work, f"liberty_{corner}.log"))
    found = figures_of(log)
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    with open(path) as handle:
        text = handle.read()
    setup = len(re.findall(r"timing_type\s*:\s*\"?setup_rising", text))
    launch = len(re.findall(r"timing_type\s*:\s*\"?rising_edge", text))
    ok = status == 0 and not errors and found.get("cells") == 1 and setup > 0 and launch > 0
    note = f"sbe_{corner}.lib: {int(found.get('pins') or 0)} pins, {setup} setup and {launch} clock-to-output arcs"
    if errors:
        note += f", {errors[0]}"
    return ok, note


def check_lef(views, work, die):
    path = os.path.join(views, "sbe.lef")
    script = f"""
read_lef {TECH_LEF}
read_lef {path}
set master [[ord::get_db] findMaster sbe]
if {{$master eq "NULL"}} {{ puts "FIGURE masters 0"; exit }}
puts "FIGURE masters 1"
puts "FIGURE width [ord::dbu_to_microns [$master getWidth]]"
puts "FIGURE height [ord::dbu_to_microns [$master getHeight]]"
set signal 0
set supply 0
foreach term [$master getMTerms] {{
  if {{[$term getSigType] in {{POWER GROUND}}}} {{ incr supply }} else {{ incr signal }}
}}
puts "FIGURE signal_pins $signal"
puts "FIGURE supply_pins $supply"
"""
    status, log = run_tool(["openroad", "-no_init", "-no_splash", "-exit"], script, os.path.join(work, "lef.log"))
    found = figures_of(log)
    ok = status == 0 and found.get("masters") == 1 and found.get("supply_pins") == 2
    width, height = found.get("width"), found.get("height")
    if die and width is not None:
        ok = ok and abs(width - die[0]) < 0.001 and abs(height - die[1]) < 0.001
    note = f"sbe.lef: {width} x {height} um, {int(found.get('signal_pins') or 0)} signal pins, " \
           f"{int(found.get('supply_pins') or 0)} supply pins"
    return ok, note, int(found.get("signal_pins") or 0)


def die_size(build):
    path = os.path.join(build, "6_final.def")
    units = 1000.0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    except OSError:
        return None
    return None


def netlist_ports(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                count += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            elif re.match(r"\s*(wire|\w+_ASAP7)", line):
                break
    return count


def worst_slacks(path):
    found = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return found
    for side in ("max", "min"):
        match = re.search(rf"^worst slack {side} (-?[\d.]+)", text, re.M)
        if match:
            found[side] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/sbe"), help="a revision's build folder")
    parser.add_argument("--views", help="default: BUILD/views")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--reference", help="folder of the project's figures, default: VIEWS/arrival")
    parser.add_argument("--sdc", help="judge this file in place of the delivered one, for one mode and corner")
    parser.add_argument("--setup-report", help="default: BUILD/reports/final_setup_SS.rpt")
    parser.add_argument("--hold-report", help="default: BUILD/reports/final_hold_FF.rpt")
    parser.add_argument("--skip", default="", help="liberty, lef, timing or final, left out while working on one part")
    parser.add_argument("--jobs", type=int, default=min(4, int(os.environ.get("NUM_THREADS", "4"))))
    args = parser.parse_args()

    views = os.path.abspath(args.views or os.path.join(args.build, "views"))
    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    skip = set(filter(None, args.skip.split(",")))
    results = []

    def record(ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    needed = ["sbe.gds", "sbe.lef", "sbe.v"] + [f"sbe_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    needed += [f"sbe_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    missing = [name for name in needed if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    record(not missing, f"views present in {views}" + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        return 1

    ports = netlist_ports(os.path.join(views, "sbe.v"))
    if "lef" not in skip:
        ok, note, signal_pins = check_lef(views, work, die_size(args.build))
        record(ok and signal_pins == ports, f"{note}, netlist {ports} ports")
    if "liberty" not in skip:
        for corner in corners:
            record(*check_liberty(views, work, corner, ports))

    reference_dir = args.reference or os.path.join(views, "arrival")
    timed = {}
    if "timing" in skip:
        modes = corners = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(mode, corner, pool.submit(time_delivered, views, work, mode, corner, args.sdc))
                for mode in modes for corner in corners]
        for mode, corner, job in jobs:
            status, log, tag = job.result()
            found = figures_of(log)
            errors = errors_of(log)
            problems = []
            if status != 0 or errors or any(name not in found for name in FIGURES + ["unconstrained", "unannotated"]):
                problems.append(f"{tag} did not finish: {(errors or ['see ' + tag + '.log'])[0]}")
            sdc = args.sdc or os.path.join(views, f"sbe_{mode}_{corner}.sdc")
            with open(sdc) as handle:
                for number, line in enumerate(handle, 1):
                    code = line.split("#", 1)[0]
                    if "/opt/signoff" in code or re.match(r"\s*source\b", code):
                        problems.append(f"line {number} needs another file: {line.strip()}")
            timed[tag] = (found, problems)
            with open(os.path.join(work, f"{tag}.json"), "w") as handle:
                json.dump(found, handle, indent=1)

    for mode in modes:
        for corner in corners:
            found, problems = timed[f"delivered_{mode}_{corner}"]
            try:
                with open(os.path.join(reference_dir, f"reference_{mode}_{corner}.json")) as handle:
                    reference = json.load(handle)
            except OSError as error:
                reference = {}
                problems = problems + [f"no figures of the project's constraints: {error}"]
            if found.get("unannotated") != 0:
                problems.append(f"sbe_{corner}.spef leaves {found.get('unannotated')} loaded nets unannotated")
            if found.get("unconstrained") != 0:
                problems.append(f"{found.get('unconstrained')} unconstrained endpoints")
            gaps = []
            for name in FIGURES:
                mine, theirs = found.get(name), reference.get(name)
                if (mine is None) != (theirs is None):
                    problems.append(f"{name}: {mine} against {theirs}")
                elif mine is not None:
                    gaps.append(abs(mine - theirs))
                    if abs(mine - theirs) > SLACK_TOLERANCE:
                        problems.append(f"{name} slack {mine:.3f} ps against {theirs:.3f} ps")
            summary = f"sbe_{mode}_{corner}.sdc: setup {found.get('setup')}, hold {found.get('hold')} ps, " \
                      f"largest gap to the project's constraints {max(gaps) if gaps else 0:.3f} ps"
            record(not problems, summary + ("" if not problems else "; " + "; ".join(problems)))

    # The layout tool's own timing of the written SPEF must give the layout's own figures. OpenSTA on the
    # delivered views reads the same SPEF but was seen up to 1.2 ps from the layout tool, so it gets 2 ps.
    if "final" not in skip and "func" in modes and {"SS", "FF"} <= set(corners):
        # The layout is timed at each corner in a session of its own without input drivers, as the views are
        # (scripts/final_hold.tcl): the final report times both corners in one session with the drivers, and its
        # port budgets and input paths differ.
        path = args.setup_report or os.path.join(args.build, "reports", "final_setup_SS.rpt")
        hold_path = args.hold_report or os.path.join(args.build, "reports", "final_hold_FF.rpt")
        layout = {"max": worst_slacks(path).get("max"), "min": worst_slacks(hold_path).get("min")}
        written = {"max": worst_slacks(os.path.join(args.build, "reports", "views_SS.rpt")).get("max"),
                   "min": worst_slacks(os.path.join(args.build, "reports", "views_FF.rpt")).get("min")}
        delivered = {"max": timed["delivered_func_SS"][0].get("setup"), "min": timed["delivered_func_FF"][0].get("hold")}
        for name, figures, tolerance in (("the views sessions", written, LAYOUT_TOLERANCE),
                                         ("OpenSTA on the views", delivered, TOOL_TOLERANCE)):
            ok = all(figures.get(side) is not None and layout.get(side) is not None
                     and abs(figures[side] - layout[side]) <= tolerance for side in ("max", "min"))
            record(ok, f"{name} against the layout's own sessions ({path}, {hold_path}): setup at SS {figures.get('max')} against "
                       f"{layout.get('max')}, hold at FF {figures.get('min')} against {layout.get('min')} ps "
                       f"(within {tolerance} ps)")

    failed = results.count(False)
    print(f"views check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
