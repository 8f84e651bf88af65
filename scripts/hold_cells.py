#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")] \
    + [os.path.join(LEF_DIR, "fakeregfile_64x64.lef")]
MACRO_MASTER = "fakeregfile_64x64"

REPAIR = re.compile(r"^hold\d+$")
DELAY = re.compile(r"^hold_pin")
PORT_BUFFER = re.compile(r"^input\d+$")
SCAN_FLOP = re.compile(r"^SDFH")
BUS_BIT = re.compile(r"\[\d+\]$")
FLAVOR = re.compile(r"_ASAP7_75t_\w+$")

CLASSES = ["input port", "macro write pin", "scan-in hop", "functional path"]
LOCATIONS = ["tracker band", "macro array", "elsewhere"]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# lef: size, class and pin directions of each macro
LEF_SKIP = {"PORT", "LAYER", "RECT", "POLYGON", "OBS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA",
            "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "CAPACITANCE",
            "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "PROPERTY", "VIA", "WIDTH", "MASK"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        site = False
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            where = f"{path}:{number}"
            if site:
                if key == "END":
                    site = False
                continue
            if key == "SITE" and macro is None:
                site = True
            elif key == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                if key == "END" and words[1:] == ["LIBRARY"]:
                    continue
                if key not in LEF_SKIP:
                    fail(f"{where}: unexpected line: {raw.strip()}")
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{where}: unparsed SIZE: {raw.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif key == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif key == "END":
                if len(words) > 1 and pin == words[1]:
                    pin = None
                elif len(words) > 1 and words[1] == name:
                    if macro["size"] is None:
                        fail(f"{where}: macro {name} has no SIZE")
                    macro = None
            elif key not in LEF_SKIP and key not in ("USE", "DIRECTION"):
                fail(f"{where}: unexpected line: {raw.strip()}")
    return masters


# def: die, rows, components, ports and net connections
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TRACKS", "GCELLGRID", "TECHNOLOGY",
              "HISTORY"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
               "FILLS", "STYLES", "SCANCHAINS"}
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
COMPONENT_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "REGION", "EEQMASTER"}
PIN_HEAD = re.compile(r"^- (\S+)((?: \+ [^+;]+)*)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
PIN_KEYS = {"NET", "DIRECTION", "USE", "SPECIAL", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
            "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "MUSTJOIN", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAMODEL", "ANTENNAPINMAXAREACAR"}
NET_KEYS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
            "XTALK", "PROPERTY"}
ROUTE = re.compile(r"^(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) \w+"
                   r"(?: (?:\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
                   r"|TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+|VIRTUAL \( -?\d+ -?\d+ \)|\d+|[A-Za-z]\w*))*(?: ;)?$")


def statement_keys(tail, where, allowed):
    if tail and not tail.startswith(" + "):
        fail(f"{where}: unparsed statement: {tail.strip()}")
    keys = {}
    for part in tail.split(" + ")[1:]:
        words = part.split()
        if not words or words[0] not in allowed:
            fail(f"{where}: unknown keyword in: +{part}")
        keys[words[0]] = words[1:]
    return keys


def read_def(path):
    text = read_text(path)
    design = {"die": None, "rows": [], "components": {}, "ports": {}, "nets": {}, "units": None}
    section = None
    statement = []
    start = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if section is None:
            words = line.split()
            key = words[0]
            if key == "END" and words[1:] == ["DESIGN"]:
                section = "done"
            elif key in DEF_HEADER and line.endswith(";"):
                if key == "UNITS":
                    design["units"] = int(words[3])
            elif key == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    fail(f"{path}:{number}: unparsed DIEAREA")
                design["die"] = values
            elif key == "ROW":
                if len(words) < 7:
                    fail(f"{path}:{number}: unparsed ROW")
                design["rows"].append((int(words[3]), int(words[4])))
            elif key in DEF_SKIPPED or key in ("COMPONENTS", "PINS", "NETS"):
                section = key
            else:
                fail(f"{path}:{number}: unexpected line: {line}")
            continue
        if section == "done":
            fail(f"{path}:{number}: text after END DESIGN")
        if line == f"END {section}":
            if statement:
                fail(f"{path}:{start}: statement not closed by ;")
            section = None
            continue
        if section in DEF_SKIPPED:
            continue
        if not statement:
            if not line.startswith("- "):
                fail(f"{path}:{number}: unexpected line in {section}: {line}")
            start = number
        statement.append(line)
        if not line.endswith(";"):
            continue
        where = f"{path}:{start}"
        if section == "COMPONENTS":
            add_component(design, " ".join(statement), where)
        elif section == "PINS":
            add_port(design, statement, where)
        else:
            add_net(design, statement, where)
        statement = []
    if section != "done":
        fail(f"{path}: no END DESIGN, the file is cut short")
    if design["die"] is None or design["units"] is None or not design["rows"]:
        fail(f"{path}: no DIEAREA, UNITS or ROW")
    return design


def add_component(design, text, where):
    match = COMPONENT.match(text)
    if not match:
        fail(f"{where}: unparsed component: {text}")
    name, master, tail = match.groups()
    statement_keys(tail, where, COMPONENT_KEYS)
    place = COMPONENT_PLACE.search(tail)
    component = {"master": master, "x": None, "y": None, "orient": None}
    if place:
        component.update(x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
    design["components"][name] = component


def add_port(design, lines, where):
    match = PIN_HEAD.match(lines[0])
    if not match:
        fail(f"{where}: unparsed pin: {lines[0]}")
    name = match.group(1)
    keys = {}
    for line in lines:
        for part in re.split(r"(?:^|\s)\+ ", line)[1:]:
            words = part.rstrip(" ;").split()
            if not words or words[0] not in PIN_KEYS:
                fail(f"{where}: unparsed pin line: {line}")
            keys[words[0]] = words[1:]
    if "NET" not in keys or "DIRECTION" not in keys:
        fail(f"{where}: pin {name} has no NET or DIRECTION")
    design["ports"][name] = {"net": keys["NET"][0], "direction": keys["DIRECTION"][0],
                             "use": (keys.get("USE") or ["SIGNAL"])[0]}


def add_net(design, lines, where):
    head = []
    for line in lines:
        if line.startswith(("NEW ", "+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
            if not ROUTE.match(line) and not ROUTE.match(" ".join(line.split())):
                fail(f"{where}: unparsed route: {line}")
        else:
            head.append(line)
    text = " ".join(head).rstrip(" ;")
    match = re.match(r"^- (\S+)", text)
    if not match:
        fail(f"{where}: unparsed net: {text}")
    name = match.group(1)
    rest = text[match.end():]
    connections = CONNECTION.findall(rest)
    rest = CONNECTION.sub("", rest)
    keys = statement_keys(re.sub(r"\s+", " ", rest).rstrip(), where, NET_KEYS)
    design["nets"][name] = {"use": (keys.get("USE") or ["SIGNAL"])[0], "pins": connections}


def unescape(name):
    return name.replace("\\", "")


# connectivity
class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.ports = design["ports"]
        missing = sorted({component["master"] for component in self.components.values()} - set(masters))
        if missing:
            fail(f"no LEF holds the masters {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net_name, net in design["nets"].items():
            drivers = []
            loads = []
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    if pin not in self.ports:
                        fail(f"net {net_name} names port {pin}, which PINS does not hold")
                    end = ("PIN", pin)
                    (drivers if self.ports[pin]["direction"] == "INPUT" else loads).append(end)
                    continue
                if instance not in self.components:
                    fail(f"net {net_name} names instance {instance}, which COMPONENTS does not hold")
                lef_pin = self.masters[self.components[instance]["master"]]["pins"].get(pin)
                if lef_pin is None:
                    fail(f"net {net_name}: {self.components[instance]['master']} has no pin {pin}")
                end = (instance, pin)
                self.pin_net[end] = net_name
                (drivers if lef_pin["direction"] == "OUTPUT" else loads).append(end)
            self.drivers[net_name] = drivers
            self.loads[net_name] = loads

    def master(self, instance):
        return self.components[instance]["master"]

    def pins(self, instance, direction):
        lef_pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, data in sorted(lef_pins.items())
                if data["use"] not in ("POWER", "GROUND") and (data["direction"] == "OUTPUT") == (direction == "OUTPUT")
                and (instance, pin) in self.pin_net]

    def driver(self, net):
        drivers = self.drivers[net]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def box(self, instance):
        component = self.components[instance]
        if component["x"] is None:
            fail(f"{instance} is not placed")
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        units = self.design["units"]
        x = component["x"] / units
        y = component["y"] / units
        return x, y, x + width, y + height

    def area(self, instance):
        width, height = self.masters[self.master(instance)]["size"]
        return width * height


def trace(layout, cells):
    inputs = {}
    outputs = {}
    for cell in cells:
        ins = layout.pins(cell, "INPUT")
        outs = layout.pins(cell, "OUTPUT")
        if len(ins) != 1 or len(outs) != 1:
            fail(f"{cell} ({layout.master(cell)}) has {len(ins)} connected inputs and {len(outs)} connected outputs")
        inputs[cell] = layout.pin_net[(cell, ins[0])]
        outputs[cell] = layout.pin_net[(cell, outs[0])]

    # upstream to the chain's driver
    parent = {}
    for cell in cells:
        driver = layout.driver(inputs[cell])
        parent[cell] = driver[0] if driver[0] in cells else None
    roots = {}
    for cell in cells:
        seen = set()
        walk = cell
        while parent[walk] is not None:
            if walk in seen:
                fail(f"{cell} sits on a loop of hold cells")
            seen.add(walk)
            walk = parent[walk]
        roots[cell] = walk

    sources = {}
    for root in set(roots.values()):
        instance, pin = layout.driver(inputs[root])
        source = {"kind": "cell", "port": None}
        if instance == "PIN":
            source.update(kind="port", port=pin)
        elif PORT_BUFFER.match(instance):
            buffer_inputs = layout.pins(instance, "INPUT")
            if len(buffer_inputs) == 1:
                before = layout.driver(layout.pin_net[(instance, buffer_inputs[0])])
                if before[0] == "PIN":
                    source.update(kind="port", port=before[1])
        sources[root] = source

    # downstream to the load pins
    terminal = {}

    def loads_of(cell):
        if cell in terminal:
            return terminal[cell]
        found = []
        for end in layout.loads[outputs[cell]]:
            if end[0] in cells:
                found.extend(loads_of(end[0]))
            else:
                found.append(end)
        terminal[cell] = found
        return found

    for cell in sorted(cells):
        if not loads_of(cell):
            fail(f"{cell} drives no load pin")
    return roots, sources, terminal


def load_class(layout, end):
    instance, pin = end
    if instance == "PIN":
        return "functional path", "output port"
    master = layout.master(instance)
    if master == MACRO_MASTER:
        return "macro write pin", f"{MACRO_MASTER} {BUS_BIT.sub('', pin)}"
    if SCAN_FLOP.match(master) and pin == "SI":
        return "scan-in hop", "SDFH SI"
    return "functional path", f"{FLAVOR.sub('', master)} {pin}"


def read_stages(path):
    stages = []
    present = {}
    current = None
    expected = 0
    ended = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.split()
        if ended:
            fail(f"{path}:{number}: text after the end line")
        if len(words) >= 3 and words[0] == "stage" and words[2].isdigit():
            if current is not None and len(present[current]) != expected:
                fail(f"{path}: stage {current} lists {len(present[current])} names, its line says {expected}")
            current = words[1]
            if current in present:
                fail(f"{path}:{number}: stage {current} twice")
            expected = int(words[2])
            stages.append(current)
            present[current] = set()
        elif len(words) == 2 and words[0] == "end" and words[1].isdigit():
            if current is not None and len(present[current]) != expected:
                fail(f"{path}: stage {current} lists {len(present[current])} names, its line says {expected}")
            if int(words[1]) != len(stages):
                fail(f"{path}: {len(stages)} stages, the end line says {words[1]}")
            ended = True
        elif len(words) == 1 and current is not None:
            present[current].add(words[0])
        else:
            fail(f"{path}:{number}: unparsed line: {raw}")
    if not ended:
        fail(f"{path}: no end line, the list is cut short")
    return stages, present


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count(layout, arguments):
    design = layout.design
    units = design["units"]
    die = [value / units for value in design["die"]]
    core_west = min(x for x, _ in design["rows"]) / units
    band_east = arguments.band_east
    macro_boxes = [layout.box(name) for name, component in layout.components.items()
                   if component["master"] == MACRO_MASTER]
    array = None
    if macro_boxes:
        array = [min(box[0] for box in macro_boxes), min(box[1] for box in macro_boxes),
                 max(box[2] for box in macro_boxes), max(box[3] for box in macro_boxes)]

    cells = {name for name in layout.components if REPAIR.match(name) or DELAY.match(name)}
    roots, sources, terminal = trace(layout, cells)

    stages = None
    present = {}
    if arguments.stages:
        stages, present = read_stages(arguments.stages)
    base_names = None
    if arguments.base_def:
        base_names = set(read_def(arguments.base_def)["components"])

    records = {}
    for cell in sorted(cells):
        kind = "repair" if REPAIR.match(cell) else "delay"
        source = sources[roots[cell]]
        classes = {load_class(layout, end)[0] for end in terminal[cell]}
        if source["kind"] == "port":
            cell_class = "input port"
        else:
            cell_class = next(name for name in CLASSES[1:] if name in classes)
        x0, y0, x1, y1 = layout.box(cell)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if array and array[0] <= x <= array[2] and array[1] <= y <= array[3]:
            location = "macro array"
        elif core_west <= x < band_east:
            location = "tracker band"
        else:
            location = "elsewhere"
        stage = "not read"
        if base_names is not None and cell not in base_names:
            stage = "ECO"
        elif stages is not None:
            found = [name for name in stages if cell in present[name]]
            if not found:
                fail(f"{cell} is in no stage database of {arguments.stages}")
            stage = found[0]
        records[cell] = {"kind": kind, "class": cell_class, "location": location, "stage": stage,
                         "area": layout.area(cell), "port": source["port"], "chain": roots[cell]}

    # chains and their load classes
    chains = collections.defaultdict(list)
    for cell in cells:
        chains[roots[cell]].append(cell)
    mixed = []
    for root, members in chains.items():
        classes = {load_class(layout, end)[0] for end in terminal[root]}
        if len(classes) > 1:
            mixed.append({"chain": root, "cells": len(members), "load classes": sorted(classes)})

    def depth(cell):
        steps = 1
        while True:
            above = layout.driver(layout.pin_net[(cell, layout.pins(cell, "INPUT")[0])])[0]
            if above not in cells:
                return steps
            cell = above
            steps += 1

    longest = max((depth(cell) for cell in cells), default=0)
    pin_kinds = collections.Counter(load_class(layout, end)[1] for root in chains for end in terminal[root])

    used_stages = (stages or []) + [name for name in ("ECO", "not read")
                                    if any(record["stage"] == name for record in records.values())]

    def table(key, names):
        rows = {}
        for name in names:
            rows[name] = {}
            for kind in ("repair", "delay"):
                chosen = [record for record in records.values() if record["kind"] == kind and record[key] == name]
                rows[name][kind] = {"cells": len(chosen), "area_um2": round(sum(item["area"] for item in chosen), 4)}
        return rows

    totals = {}
    for kind in ("repair", "delay"):
        chosen = [record for record in records.values() if record["kind"] == kind]
        totals[kind] = {"cells": len(chosen), "area_um2": round(sum(item["area"] for item in chosen), 4)}
    def cross(key, names):
        rows = {}
        for name in names:
            rows[name] = {}
            for cell_class in CLASSES:
                chosen = [record for record in records.values()
                          if record["kind"] == "repair" and record["class"] == cell_class and record[key] == name]
                rows[name][cell_class] = {"cells": len(chosen),
                                          "area_um2": round(sum(item["area"] for item in chosen), 4)}
        return rows

    port_buses = collections.Counter(BUS_BIT.sub("", record["port"]) for record in records.values()
                                     if record["kind"] == "repair" and record["class"] == "input port")
    scan_ports = {kind: sum(1 for record in records.values() if record["kind"] == kind and record["class"] == "input port"
                            and record["port"] and record["port"].startswith("scan_in"))
                  for kind in ("repair", "delay")}
    stage_counts = {name: len(present[name]) for name in stages} if stages else {}

    return {
        "def": arguments.def_file,
        "def_sha256": sha256(arguments.def_file),
        "stages_file": arguments.stages,
        "base_def": arguments.base_def,
        "die_um": die,
        "core_west_um": core_west,
        "tracker_band_um": [core_west, band_east],
        "macro_array_um": array,
        "totals": totals,
        "by_class": table("class", CLASSES),
        "by_stage": table("stage", used_stages),
        "by_location": table("location", LOCATIONS),
        "stage_by_class": cross("stage", used_stages),
        "location_by_class": cross("location", LOCATIONS),
        "input_port_from_scan_in": scan_ports,
        "input_port_repair_by_port": dict(sorted(port_buses.items(), key=lambda item: (-item[1], item[0]))),
        "chains": len(chains),
        "chains_mixed": len(mixed),
        "mixed_chains": sorted(mixed, key=lambda item: item["chain"]),
        "longest_chain": longest,
        "chain_load_pins": dict(sorted(pin_kinds.items(), key=lambda item: (-item[1], item[0]))),
        "hold_names_by_stage": stage_counts,
    }


def report_text(figures):
    lines = []
    lines.append(f"final DEF {figures['def']}")
    lines.append(f"sha256 {figures['def_sha256']}")
    if figures["stages_file"]:
        lines.append(f"stages from {figures['stages_file']}")
    if figures["base_def"]:
        lines.append(f"cells not in {figures['base_def']} count as stage ECO")
    west, east = figures["tracker_band_um"]
    lines.append(f"tracker band: x = {west:.3f} (core west edge) to {east:.3f} um from the die origin")
    if figures["macro_array_um"]:
        x0, y0, x1, y1 = figures["macro_array_um"]
        lines.append(f"macro array: x = {x0:.3f} to {x1:.3f} um, y = {y0:.3f} to {y1:.3f} um")
    else:
        lines.append(f"macro array: no {MACRO_MASTER}")
    lines.append("a cell lies where its center lies")
    lines.append("")

    def block(title, rows):
        lines.append(f"{title:<18} {'hold repair':>22} {'delay cells':>22}")
        lines.append(f"{'':<18} {'cells':>10} {'area_um2':>11} {'cells':>10} {'area_um2':>11}")
        for name, row in list(rows.items()) + [("total", figures["totals"])]:
            lines.append(f"{name:<18} {row['repair']['cells']:>10} {row['repair']['area_um2']:>11.3f}"
                         f" {row['delay']['cells']:>10} {row['delay']['area_um2']:>11.3f}")
        lines.append("")

    block("class", figures["by_class"])
    scan = figures["input_port_from_scan_in"]
    lines.append(f"input port cells fed from scan_in ports: {scan['repair']} hold repair, {scan['delay']} delay cells")
    lines.append("hold repair cells of the input port class by port:")
    for name, number in figures["input_port_repair_by_port"].items():
        lines.append(f"  {name:<32} {number:>6}")
    lines.append(f"chains: {figures['chains']}, with loads of more than one class: {figures['chains_mixed']},"
                 f" longest: {figures['longest_chain']} cells in series")
    lines.append("load pins at the ends of the chains:")
    for name, number in figures["chain_load_pins"].items():
        lines.append(f"  {name:<32} {number:>6}")
    lines.append("")
    block("stage", figures["by_stage"])
    block("location", figures["by_location"])

    for key, title in (("stage", "stage_by_class"), ("location", "location_by_class")):
        lines.append(f"hold repair cells by {key} and class (cells, area_um2)")
        lines.append(f"{key:<16}" + "".join(f"{name:>22}" for name in CLASSES))
        for name, row in figures[title].items():
            lines.append(f"{name:<16}" + "".join(f"{row[item]['cells']:>10} {row[item]['area_um2']:>11.3f}"
                                                 for item in CLASSES))
        lines.append("")
    if figures["hold_names_by_stage"]:
        lines.append("hold cells present in each stage database")
        for name, number in figures["hold_names_by_stage"].items():
            lines.append(f"  {name:<16} {number:>6}")
        lines.append("")
    return "\n".join(lines)


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/sbe")
    parser = argparse.ArgumentParser(description="Hold repair and delay cells of a routed layout by class, stage "
                                                 "and location.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build_dir, "6_final.def"))
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--stages", help="hold cell names of each stage database")
    parser.add_argument("--base-def", help="final DEF of the base, for an ECO layout")
    parser.add_argument("--band-east", type=float, default=82.0, help="east edge of the tracker band, um")
    parser.add_argument("--report")
    parser.add_argument("--json")
    parser.add_argument("--max-hold", type=int)
    arguments = parser.parse_args()

    try:
        layout = Layout(read_def(arguments.def_file), read_lefs(arguments.lef))
        figures = count(layout, arguments)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2

    text = report_text(figures)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)
            handle.write("\n")
    repair = figures["totals"]["repair"]["cells"]
    if arguments.max_hold is not None and repair > arguments.max_hold:
        print(f"FAIL hold repair cells: {repair}, more than {arguments.max_hold}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
