#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

SCAN_CELL = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class LayoutError(Exception):
    pass


def read_def(path):
    """Components, units and the routed length of every net of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if match:
            sections[name] = match.group(1)
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise LayoutError(f"{path}: no {name} section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", sections["COMPONENTS"], re.M))
    nets = {}
    for entry in sections["NETS"].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("-"):
            raise LayoutError(f"{path}: unread net entry: {entry[:60]}")
        name = entry.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        length = 0
        for statement in re.split(r"\+\s+ROUTED|\n\s+NEW", entry)[1:]:
            points = []
            for x, y in POINT.findall(statement):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for first, second in zip(points, points[1:]):
                length += abs(first[0] - second[0]) + abs(first[1] - second[1])
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "length": length / dbu}
    return masters, nets


def wire_figures(masters, nets):
    # scan nets: the nets that reach an SI pin, with any buffer between the flop and the pin
    scan = 0.0
    signal = 0.0
    clock = 0.0
    scan_count = 0
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["use"] == "CLOCK":
            clock += net["length"]
            continue
        signal += net["length"]
        if any(pin == "SI" and SCAN_CELL.match(masters.get(inst, "")) for inst, pin in net["pins"]):
            scan += net["length"]
            scan_count += 1
    return {"signal_wire_um": round(signal, 1), "clock_wire_um": round(clock, 1),
            "scan_wire_um": round(scan, 1), "scan_nets": scan_count}


def band_figures(path, west, east, threshold):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        raise LayoutError(f"{path}: not a congestion map")
    values = []
    for row in rows[1:]:
        try:
            x0, y0, x1, y1, value = (float(field) for field in row)
        except ValueError:
            raise LayoutError(f"{path}: unread line {row}")
        if west <= (x0 + x1) / 2 < east:
            values.append(value)
    if not values:
        raise LayoutError(f"{path}: no gcell in the tracker band")
    return {"band_gcells": len(values), "band_mean_use_pct": round(sum(values) / len(values), 1),
            f"band_gcells_at_{threshold:g}_pct": sum(1 for value in values if value >= threshold)}


def main():
    parser = argparse.ArgumentParser(description="Routed wire length by kind and tracker band congestion of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", help="congestion map of a global route, as x0,y0,x1,y1,percent")
    parser.add_argument("--band", type=float, nargs=2, default=[2.16, 82.0], help="west and east edge of the tracker band, um")
    parser.add_argument("--threshold", type=float, default=90.0, help="gcell use counted as crowded, percent")
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        masters, nets = read_def(arguments.def_file)
        figures = wire_figures(masters, nets)
        if arguments.congestion:
            figures.update(band_figures(arguments.congestion, *arguments.band, arguments.threshold))
    except (OSError, LayoutError) as error:
        print(f"layout_figures: {error}", file=sys.stderr)
        return 2
    if figures["signal_wire_um"] <= 0:
        print("layout_figures: the DEF holds no routed signal wire", file=sys.stderr)
        return 2
    for key, value in figures.items():
        print(f"{key:28s} {value}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
