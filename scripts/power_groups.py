#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

from hold_cells import CELL_LEFS, DELAY, MACRO_MASTER, REPAIR, InputError, Layout, fail, read_def, read_lefs, sha256, \
    unescape

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUPS = ["macros", "clock tree", "registers", "hold repair cells", "top-margin delay cells",
          "other combinational logic", "fill, decap and taps"]

# sign-off's figures and the groups that come nearest to each
FIGURES = [
    ("macro_power_mw", ["macros"]),
    ("clock_power_mw", ["clock tree"]),
    ("sequential_power_mw", ["registers"]),
    ("combinational_power_mw", ["hold repair cells", "top-margin delay cells", "other combinational logic",
                                "fill, decap and taps"]),
    ("internal_power_mw", None),
    ("switching_power_mw", None),
    ("leakage_power_mw", None),
    ("power_mw", GROUPS),
]


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            fail(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if row[0] in table:
            fail(f"{path}:{number}: instance {row[0]} twice")
        table[row[0]] = (row[1], values)
    return table


def group_of(layout, name, clock_drivers):
    master = layout.master(name)
    if master == MACRO_MASTER:
        return "macros"
    if name in clock_drivers:
        return "clock tree"
    if REGISTER.match(master):
        return "registers"
    if REPAIR.match(name):
        return "hold repair cells"
    if DELAY.match(name):
        return "top-margin delay cells"
    if PHYSICAL.match(master):
        return "fill, decap and taps"
    return "other combinational logic"


def split(layout, table, report):
    clock_drivers = {instance for net, data in layout.design["nets"].items() if data["use"] == "CLOCK"
                     for instance, _ in layout.drivers[net] if instance != "PIN"}
    names = {unescape(name): name for name in layout.components}
    missing = sorted(set(table) - set(names))
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, such as {missing[0]}")
    unpowered = sorted(set(names) - set(table))
    if unpowered:
        fail(f"{len(unpowered)} instances of the DEF have no power, such as {unpowered[0]}")

    groups = {group: {"cells": 0, **{part: 0.0 for part in PARTS}} for group in GROUPS}
    for instance, (cell, values) in table.items():
        name = names[instance]
        if layout.master(name) != cell:
            fail(f"{instance} is {cell} in the power table and {layout.master(name)} in the DEF")
        group = groups[group_of(layout, name, clock_drivers)]
        group["cells"] += 1
        for part, value in zip(PARTS, values):
            group[part] += value * 1e3
    total = {part: sum(values[index] for _, values in table.values()) * 1e3 for index, part in enumerate(PARTS)}
    summed = {part: sum(group[part] for group in groups.values()) for part in PARTS}
    for part in PARTS:
        if abs(summed[part] - total[part]) > 1e-9 * max(1.0, abs(total[part])):
            fail(f"the groups' {part} power {summed[part]:.9f} mW is not the table's {total[part]:.9f} mW")

    figures = report.get("figures", {})
    compared = []
    for key, members in FIGURES:
        if key not in figures:
            fail(f"the sign-off report has no figure {key}")
        if members is None:
            ours = total[key.split("_")[0]]
            members = ["all instances"]
        else:
            ours = sum(groups[member]["total"] for member in members)
        compared.append({"figure": key, "signoff_mw": figures[key], "groups_mw": ours,
                         "difference_mw": figures[key] - ours, "groups": members})
    return groups, total, compared


def report_text(result):
    lines = [f"power table {result['table']}", f"final DEF {result['def']}", f"sha256 {result['def_sha256']}",
             f"sign-off report {result['report']}", ""]
    total = result["total_mw"]["total"]
    lines.append(f"{'group':<28} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} "
                 f"{'share':>7}")
    lines.append(f"{'':<28} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    rows = list(result["groups"].items()) + [("sum of the groups", result["sum_mw"]),
                                            ("power table total", result["total_mw"])]
    for name, row in rows:
        cells = f"{row['cells']:>7}" if "cells" in row else f"{'':>7}"
        lines.append(f"{name:<28} {cells} {row['internal']:>10.4f} {row['switching']:>10.4f} {row['leakage']:>10.4f} "
                     f"{row['total']:>10.4f} {100 * row['total'] / total:>7.2f}")
    lines.append("")
    lines.append(f"{'sign-off figure':<26} {'sign-off':>10} {'groups':>10} {'difference':>11}  groups")
    for entry in result["compared"]:
        lines.append(f"{entry['figure']:<26} {entry['signoff_mw']:>10.4f} {entry['groups_mw']:>10.4f} "
                     f"{entry['difference_mw']:>11.4f}  {', '.join(entry['groups'])}")
    extra = next(entry["difference_mw"] for entry in result["compared"] if entry["figure"] == "macro_power_mw")
    macros = result["groups"]["macros"]["cells"]
    if macros and abs(extra) > 1e-6:
        lines.append(f"sign-off's macro figure exceeds the table's macros by {extra:.4f} mW, {extra / macros:.4f} mW "
                     f"for each of {macros}")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off's power check split into groups of cells.")
    parser.add_argument("--signoff", default="build/signoff/sbe", help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", default="build/sbe/6_final.def")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--report")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    table_file = os.path.join(arguments.signoff, "power", "instances.tsv")
    report_file = os.path.join(arguments.signoff, "report.json")

    try:
        try:
            with open(report_file) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {report_file}: {error}")

        # The split is only of the layout that sign-off timed, so the DEF must be one of its inputs.
        digest = sha256(arguments.def_file)
        if digest not in report.get("inputs", {}).values():
            fail(f"{arguments.def_file} (sha256 {digest[:16]}...) is not among the inputs of {report_file}")
        layout = Layout(read_def(arguments.def_file), read_lefs(arguments.lef))
        groups, total, compared = split(layout, read_table(table_file), report)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    result = {"table": table_file, "def": arguments.def_file, "def_sha256": digest, "report": report_file,
              "groups": groups, "sum_mw": {part: sum(group[part] for group in groups.values()) for part in PARTS},
              "total_mw": total, "compared": compared}
    text = report_text(result)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
