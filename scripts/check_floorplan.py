#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EDGE_OF_PREFIX = {"fab_": "west", "pool_": "east", "host_": "north", "rdp_": "south", "ahb_": "south", "scan_": "south"}
CORNER_PORTS = ("clk", "rst_n", "hclk", "hresetn")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# fill and decap cells of a final DEF give way to an ECO, so they leave the band free
FILL_PREFIXES = ("FILLER", "DECAP")
MACRO = "fakeregfile_64x64"
SCAN_CELL = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")

# allowed deviations
UTILIZATION_TOLERANCE = 0.01
RATIO_TOLERANCE = 0.01
CHANNEL_RANGE_UM = (7.0, 9.0)
CORNER_REACH_UM = 12.0
ECO_FREE_SHARE = 0.10


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    needed = ["core_width", "core_height", "core_margin", "start_utilization", "macro_halo", "channel_width",
              "signal_layers", "clock_layers", "scan_chains_clk", "scan_chains_hclk", "eco_density", "tap_cell"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise InputError(f"{path}: no value for {', '.join(missing)}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes


def read_netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|" + MACRO + r")\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters.append(match.group(1))
    if not masters:
        raise InputError(f"{path}: no cells found")
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise InputError(f"{path}: no UNITS")
    units = float(match.group(1))
    design["units"] = units

    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise InputError(f"{path}: no DIEAREA")
    design["die"] = [int(value) / units for value in match.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][name.group(1)] = {"master": name.group(2), "x": None, "y": None, "orient": None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            position = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
            design["pins"][name.group(1).replace("\\", "")] = position

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no NETS")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"PLACEMENT\s+(?:\+\s+SOFT\s+)?\+\s+PARTIAL\s+([\d.]+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              entry)
            if match:
                density = float(match.group(1))
                box = [int(value) / units for value in match.groups()[1:]]
                design["blockages"].append((density, box))

    design["components"] = {name.replace("\\", ""): value for name, value in design["components"].items()}
    if not design["components"] or not design["pins"] or not design["nets"] or not design["rows"]:
        raise InputError(f"{path}: empty COMPONENTS, PINS, NETS or ROWS")
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def main():
    build_dir = os.environ.get("BUILD_DIR", os.path.join(REPO, "build", "sbe"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build_dir, "3_place.def"))
    parser.add_argument("--blockages", help="DEF whose partial blockages stand for the placement's, for a final DEF that has none")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--netlist", default=os.path.join(build_dir, "synth", "sbe.v"))
    parser.add_argument("--platform", default=platform)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = [os.path.join(arguments.platform, "lef", name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef")]
        sizes = read_lef_sizes(lefs)
        masters = read_netlist_masters(arguments.netlist)
        design = read_def(arguments.def_file)
        if arguments.blockages:
            design["blockages"] = read_def(arguments.blockages)["blockages"]
    except (OSError, InputError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    checks = Checks()
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    die = design["die"]
    halo = float(settings["macro_halo"])

    # outline
    row_llx = min(row[0] for row in design["rows"])
    row_lly = min(row[1] for row in design["rows"])
    row_urx = max(row[2] for row in design["rows"])
    margin = float(settings["core_margin"])
    die_ok = abs(die[2] - die[0] - core_width - 2 * margin) < 0.01 and abs(die[3] - die[1] - core_height - 2 * margin) < 0.01
    checks.report("outline", die_ok and abs(core_width / core_height - 1.5) <= RATIO_TOLERANCE and row_llx >= margin - 0.01
                  and row_urx <= margin + core_width + 0.01 and row_lly >= margin - 0.01,
                  f"core {core_width} x {core_height} um (ratio {core_width / core_height:.3f}), "
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # starting utilization, from the synthesized cells with their scan twins and the macros
    area = 0.0
    for master in masters:
        plain = PLAIN_FLOP.match(master)
        if plain:
            master = f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}"
        if master not in sizes:
            print(f"FAIL input: no LEF size for {master}")
            return 1
        area += sizes[master][0] * sizes[master][1]
    start = area / (core_width * core_height)
    target = float(settings["start_utilization"])
    checks.report("start utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * start:.1f} % against {100 * target:.0f} %")

    components = design["components"]
    unplaced = [name for name, value in components.items() if value["x"] is None]
    checks.report("placed", not unplaced, f"{len(unplaced)} unplaced of {len(components)} cells")

    # macros
    macros = {name: value for name, value in components.items() if value["master"] == MACRO}
    width, height = sizes[MACRO]
    boxes = {name: (value["x"], value["y"], value["x"] + width, value["y"] + height)
             for name, value in macros.items() if value["x"] is not None}
    checks.report("macro count", len(boxes) == 10, f"{len(boxes)} {MACRO} placed")
    orients = {name: value["orient"] for name, value in macros.items()}
    checks.report("macro orientation", all(orient in ("N", "FN") for orient in orients.values()),
                  ", ".join(sorted(set(orients.values()))) + " (N is R0, FN is MY)")

    # every pin edge faces a channel, or the tracker for the westmost column
    bad_edges = []
    gaps = []
    for name, box in boxes.items():
        facing_west = orients[name] == "N"
        edge = box[0] if facing_west else box[2]
        neighbours = [other for key, other in boxes.items() if key != name and other[1] < box[3] and box[1] < other[3]]
        if facing_west:
            across = [edge - other[2] for other in neighbours if other[2] <= edge]
            free = min(across) if across else edge - row_llx
        else:
            across = [other[0] - edge for other in neighbours if other[0] >= edge]
            free = min(across) if across else row_urx - edge
        if across:
            gaps.append(free)
        if free < CHANNEL_RANGE_UM[0] or (across and free > CHANNEL_RANGE_UM[1]):
            bad_edges.append(f"{name} {free:.2f} um")
    checks.report("pin edges face channels", not bad_edges and gaps,
                  "; ".join(bad_edges) if bad_edges else f"channels {min(gaps):.2f} to {max(gaps):.2f} um wide")

    # keep-outs
    intruders = []
    for name, value in components.items():
        if value["x"] is None or value["master"] == MACRO:
            continue
        cell_width, cell_height = sizes.get(value["master"], (0.0, 0.0))
        for box in boxes.values():
            if (value["x"] < box[2] + halo - 0.001 and value["x"] + cell_width > box[0] - halo + 0.001 and
                    value["y"] < box[3] + halo - 0.001 and value["y"] + cell_height > box[1] - halo + 0.001):
                intruders.append(name)
                break
    checks.report("macro keep-outs", not intruders,
                  f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # channel blockages and free sites for the ECO
    channel_blockages = 0
    eco_box = None
    for density, box in design["blockages"]:
        inside_channel = any(abs(box[0] - other[2]) < 0.01 for other in boxes.values())
        if inside_channel:
            channel_blockages += 1
        elif abs(density - float(settings["eco_density"])) < 0.01:
            eco_box = box
    checks.report("channel blockages", channel_blockages >= 4, f"{channel_blockages} partial blockages over the channels")
    if eco_box is None:
        checks.report("free sites for the ECO", False, "no partial blockage for the ECO band")
    else:
        used = 0.0
        for value in components.values():
            if value["x"] is None or value["master"] == MACRO or value["master"].startswith(FILL_PREFIXES):
                continue
            cell_width, cell_height = sizes.get(value["master"], (0.0, 0.0))
            overlap_x = min(value["x"] + cell_width, eco_box[2]) - max(value["x"], eco_box[0])
            overlap_y = min(value["y"] + cell_height, eco_box[3]) - max(value["y"], eco_box[1])
            if overlap_x > 0 and overlap_y > 0:
                used += overlap_x * overlap_y
        band = (eco_box[2] - eco_box[0]) * (eco_box[3] - eco_box[1])
        checks.report("free sites for the ECO", 1 - used / band >= ECO_FREE_SHARE,
                      f"{100 * (1 - used / band):.1f} % free in the band west of the macros")

    # pin sides
    misplaced = []
    for name, position in design["pins"].items():
        if position is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = position
        sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(sides, key=sides.get)
        if name in CORNER_PORTS:
            if side != "south" or x - die[0] > CORNER_REACH_UM:
                misplaced.append(f"{name} at {x:.2f} {y:.2f}")
            continue
        prefix = next((prefix for prefix in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if prefix is None:
            misplaced.append(f"{name} has no known prefix")
        elif side != EDGE_OF_PREFIX[prefix]:
            misplaced.append(f"{name} on the {side} edge")
    checks.report("pin sides", not misplaced,
                  f"{len(misplaced)} misplaced" + (f", such as {', '.join(misplaced[:3])}" if misplaced else
                                                   f" of {len(design['pins'])}"))

    # host 0 at the west end: the hosts' pins come in host order along the north edge
    widths = defaultdict(int)
    bits = []
    for name in design["pins"]:
        match = re.match(r"^(host_\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] += 1
            bits.append((match.group(1), int(match.group(2)), name))
    spans = defaultdict(list)
    for bus, bit, name in bits:
        spans[bit * 8 // widths[bus]].append(design["pins"][name][0])
    ordered = len(spans) == 8 and all(max(spans[host]) < min(spans[host + 1]) for host in range(7))
    checks.report("host order", ordered, "host 0 to 7 from west to east" if ordered else "host pins interleave")

    # scan chains
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    scan_cells = {name for name, value in components.items() if SCAN_CELL.match(value["master"])}
    stitched = set()
    chain_lengths = []
    broken = []
    chain_count = int(settings["scan_chains_clk"]) + int(settings["scan_chains_hclk"])
    def next_stop(net, port):
        # the next SI or the scan_out port behind this net, through buffers and inverters that repair added
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin == port:
                    return "PORT"
                if pin == "SI" and inst in scan_cells:
                    return inst
            for inst, pin in loads[current]:
                if pin == "A" and PASS_THROUGH.match(components.get(inst, {}).get("master", "")):
                    following = net_of.get((inst, "Y"))
                    if following is not None:
                        frontier.append(following)
        return None

    for index in range(chain_count):
        port = f"scan_out[{index}]"
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        stop = next_stop(net, port) if net else None
        while stop not in (None, "PORT") and stop not in stitched:
            stitched.add(stop)
            length += 1
            net = net_of.get((stop, "QN"))
            stop = next_stop(net, port) if net else None
        if stop != "PORT":
            broken.append(f"chain {index} breaks after {length} cells")
        chain_lengths.append(length)
    checks.report("scan chains", not broken and len(chain_lengths) == chain_count,
                  "; ".join(broken) if broken else
                  f"{chain_count} chains of {min(chain_lengths)} to {max(chain_lengths)} cells")
    checks.report("scan coverage", stitched == scan_cells and scan_cells,
                  f"{len(stitched)} of {len(scan_cells)} scan cells on a chain")

    # routing layers
    signal = layer_range(settings["signal_layers"])
    clock = layer_range(settings["clock_layers"])
    top = LAYER_ORDER.index("M7")
    checks.report("routing layers", signal[1] <= top and clock[1] <= top and signal[0] >= 0,
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")

    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
