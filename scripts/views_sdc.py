#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import views_timing

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONSTRAINTS = os.path.join(REPO, "constraints")

INCLUDE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[\d.]+) (.+)$")
PROPAGATED = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
DRIVERS = "if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {"
# held on the port, scan_en would stop the clock at every gate and leave the registers behind it untimed
SHIFT_ENABLE = "set_case_analysis 1 [get_ports scan_en]"
FORBIDDEN = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "{*}$", "::clock_tree_built", "::sdc_without_drivers")


def read_arrival(path):
    arrival = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise ValueError(f"{path}: expected clock, register, mean, early and late, found '{line.strip()}'")
            clock, register, mean, early, late = words
            arrival[clock] = {"register": register, "mean": float(mean), "early": float(early), "late": float(late)}
    return arrival


def inline(name):
    lines = []
    with open(os.path.join(CONSTRAINTS, name)) as handle:
        for line in handle.read().splitlines():
            match = INCLUDE.match(line.strip())
            if match:
                lines.extend(inline(match.group(1)))
            else:
                lines.append(line)
    return lines


def drop_block(lines, start, keep_body):
    end = start + 1
    while lines[end].strip() != "}":
        end += 1
    body = [line[4:] if line.startswith("    ") else line.lstrip() for line in lines[start + 1:end]]
    return lines[:start] + (body if keep_body else []) + lines[end + 1:]


def resolve(lines, arrival, corner):
    references = {}
    out = []
    for line in lines:
        text = line.strip()
        if text == "source /opt/signoff/sdc.tcl":
            continue
        if text == SHIFT_ENABLE:
            raise ValueError("scan_en is held on the port, where the clock gates stop the clock in shift")
        match = REFERENCE.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in arrival:
                raise ValueError(f"no arrival of {clock} at {corner}")
            found = arrival[clock]
            if not references:
                out += [
                    f"# The figures below are the {corner} corner's, from the routed layout with extracted parasitics. The",
                    "# mean is taken over the clock pins of the rising-edge registers, and the budgets count from the",
                    "# register nearest it. Maximum delays take its late arrival and minimum delays its early one.",
                ]
            references[variable] = clock
            out += [
                f"# {clock}: mean {found['mean']:.3f} ps, nearest register {found['register']}",
                f"set {clock}_arrival_early {found['early']:.3f}",
                f"set {clock}_arrival_late {found['late']:.3f}",
            ]
            continue
        match = PORT_DELAY.match(text)
        if match:
            command, variable, side, budget, rest = match.groups()
            if variable not in references:
                raise ValueError(f"port delay against an unknown reference: {text}")
            clock = references[variable]
            when = "late" if side == "max" else "early"
            sign = "+" if command == "set_input_delay" else "-"
            out.append(f"{command} -clock {clock} -{side} [expr {{{budget} {sign} ${clock}_arrival_{when}}}] {rest}")
            continue
        out.append(line)

    index = next((i for i, line in enumerate(out) if line.strip() == PROPAGATED), None)
    if index is None:
        raise ValueError("no propagated clock block found")
    out = drop_block(out, index, keep_body=True)
    # the driver block goes with the comment that explains it, and its label is kept for the load
    index = next((i for i, line in enumerate(out) if line.strip() == DRIVERS), None)
    if index is not None:
        out = drop_block(out, index, keep_body=False)
        while index > 1 and out[index - 1].startswith("#") and out[index - 2].startswith("#"):
            del out[index - 1]
            index -= 1
        out[index - 1] = "# output load, the switch top drives the inputs"

    for number, line in enumerate(out, 1):
        code = line.split("#", 1)[0]
        if code.strip().startswith("source") or any(word in code for word in FORBIDDEN):
            raise ValueError(f"line {number} still needs the sign-off installation: {line.strip()}")
    return out


def write_sdc(mode, corner, arrival, path):
    lines = resolve(inline(f"sbe_{mode}.sdc"), arrival, corner)
    head = [f"# generated by scripts/views_sdc.py from constraints/sbe_{mode}.sdc for the {corner} corner", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(head + lines).rstrip() + "\n")


# the project's constraints are timed once a mode and corner, and their clock arrival written beside the figures
def measure(views, mode, corner):
    folder = os.path.join(views, "arrival")
    status, log, tag = views_timing.time_project(views, folder, mode, corner)
    lines = [" ".join(words) for words in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    errors = views_timing.errors_of(log)
    if status != 0 or errors or len(lines) != 2:
        raise ValueError(f"{tag} failed: {(errors or ['see ' + tag + '.log'])[0]}")
    with open(os.path.join(folder, f"{mode}_{corner}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, f"{tag}.json"), "w") as handle:
        json.dump(views_timing.figures_of(log), handle, indent=1)
    return mode, corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", help="time the project's constraints on these views and write every mode and corner")
    parser.add_argument("--jobs", type=int, default=min(4, int(os.environ.get("NUM_THREADS", "4"))))
    parser.add_argument("--mode")
    parser.add_argument("--corner")
    parser.add_argument("--arrival", help="clock, register, mean, early and late a line")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.views:
            views = os.path.abspath(args.views)
            os.makedirs(os.path.join(views, "arrival"), exist_ok=True)
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = [pool.submit(measure, views, mode, corner)
                        for mode in views_timing.MODES for corner in views_timing.CORNERS]
                for job in jobs:
                    mode, corner = job.result()
                    arrival = read_arrival(os.path.join(views, "arrival", f"{mode}_{corner}.txt"))
                    write_sdc(mode, corner, arrival, os.path.join(views, f"sbe_{mode}_{corner}.sdc"))
                    print(f"wrote sbe_{mode}_{corner}.sdc")
        else:
            write_sdc(args.mode, args.corner, read_arrival(args.arrival), args.out)
            print(f"wrote {args.out}")
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"views_sdc: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
