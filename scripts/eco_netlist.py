#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire|inout|module|endmodule|assign)\b")
SCAN_CELL = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
ANONYMOUS = re.compile(r"^_\d+_$")


class NetlistError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {})[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        raise NetlistError("no pin directions in the LEF files")
    return directions


def net_name(text):
    return text.strip()


def register_key(name):
    return name.lstrip("\\").split("$")[0]


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.statements = [part for part in STATEMENT_END.split(text)]
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        for index, statement in enumerate(self.statements):
            stripped = statement.strip()
            if not stripped or stripped.startswith("/*"):
                stripped = re.sub(r"/\*.*?\*/", "", stripped, flags=re.S).strip()
            if not stripped:
                continue
            declaration = DECLARATION.match(stripped)
            if declaration:
                if declaration.group(1) == "input":
                    for name in self.declared_names(stripped):
                        self.inputs.add(name)
                        self.drivers[name] = ("port", name)
                continue
            match = INSTANCE.match(stripped)
            if not match:
                raise NetlistError(f"{path}: cannot parse '{stripped[:80]}'")
            master, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = {"master": master, "pins": pins, "statement": index}
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT" and net:
                    self.drivers[net] = (name, pin)

    @staticmethod
    def declared_names(statement):
        words = statement.replace(",", " ").split()
        width = re.search(r"\[(\d+):(\d+)\]", statement)
        names = [word for word in words[1:] if not word.startswith("[")]
        if not width:
            return names
        high, low = int(width.group(1)), int(width.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    # Follows a scan path back through buffers and inverter pairs to the flop or port that starts it.
    def scan_source(self, net):
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{self.path}: net {net} has no driver")
            inst, pin = driver
            if inst == "port":
                source = ("port", pin)
                break
            master = self.instances[inst]["master"]
            if SCAN_CELL.match(master) or PLAIN_FLOP.match(master):
                source = ("flop", inst)
                break
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.instances[inst]["pins"]["A"]
                continue
            raise NetlistError(f"{self.path}: scan path through {master} {inst}")
        else:
            raise NetlistError(f"{self.path}: scan path from {net} too long")
        if inversions % 2:
            raise NetlistError(f"{self.path}: scan path into {net} has an odd number of inverters")
        return source


def statement_text(master, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"\n  {master} {name} (\n{connections}\n  )"


def main():
    parser = argparse.ArgumentParser(description="Copies the base revision's scan chains into a patched netlist.")
    parser.add_argument("--base", required=True, help="netlist of the routed base revision")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
        directions = read_directions(lef_files)
        base = Netlist(arguments.base, directions)
        patched = Netlist(arguments.patched, directions)

        # base scan cells and their place in the chains
        base_scan = {register_key(name): name for name, inst in base.instances.items() if SCAN_CELL.match(inst["master"])}
        chain_source = {}
        for key, name in base_scan.items():
            chain_source[key] = base.scan_source(base.instances[name]["pins"]["SI"])
        scan_out_source = {}
        for name, inst in base.instances.items():
            for pin, net in inst["pins"].items():
                if re.fullmatch(r"scan_out\[\d+\]", net) and directions.get(inst["master"], {}).get(pin) == "OUTPUT":
                    scan_out_source[net] = base.scan_source(net)
        if len(scan_out_source) == 0:
            raise NetlistError(f"{arguments.base}: no scan_out driver")

        # patched registers by their RTL name
        patched_flops = {}
        for name, inst in patched.instances.items():
            if PLAIN_FLOP.match(inst["master"]):
                key = register_key(name)
                if key in patched_flops:
                    raise NetlistError(f"{arguments.patched}: register {key} appears twice")
                patched_flops[key] = name
        missing = sorted(set(base_scan) - set(patched_flops))
        if missing:
            raise NetlistError(f"{len(missing)} scan registers of the base are gone from the patched netlist, such as {missing[0]}")
        added = sorted(set(patched_flops) - set(base_scan))

        new_wires = []

        def output_net(key):
            inst = patched.instances[patched_flops[key]]
            if "QN" not in inst["pins"] or not inst["pins"]["QN"]:
                wire = f"eco_scan_{len(new_wires)}"
                new_wires.append(wire)
                inst["pins"]["QN"] = wire
            return inst["pins"]["QN"]

        def source_net(source):
            kind, name = source
            if kind == "port":
                return name
            return output_net(register_key(name))

        scan_enable = "scan_en"
        if scan_enable not in patched.inputs:
            raise NetlistError(f"{arguments.patched}: no port {scan_enable}")

        changed = {}
        renamed = []
        for key in sorted(base_scan):
            base_name = base_scan[key]
            name = patched_flops[key]
            inst = patched.instances[name]
            pins = dict(inst["pins"])
            pins["SE"] = scan_enable
            pins["SI"] = source_net(chain_source[key])
            inst["pins"] = pins
            inst["master"] = base.instances[base_name]["master"]
            if name != base_name:
                renamed.append((name, base_name))
            changed[name] = base_name

        # The synthesized netlist ties each scan_out through a buffer, whose input takes the end of its chain.
        for port, source in sorted(scan_out_source.items()):
            driver = patched.drivers.get(port)
            if driver is None or driver[0] == "port":
                raise NetlistError(f"{arguments.patched}: {port} has no driving cell")
            inst = patched.instances[driver[0]]
            if not BUFFER.match(inst["master"]):
                raise NetlistError(f"{arguments.patched}: {port} is driven by {inst['master']}, not a buffer")
            inst["pins"]["A"] = source_net(source)
            changed[driver[0]] = driver[0]

        # QN nets made above belong to flops that are written again too
        for key in patched_flops:
            name = patched_flops[key]
            if patched.instances[name]["pins"].get("QN", "").startswith("eco_scan_"):
                changed.setdefault(name, name)

        # Synthesis numbers its gates afresh in every run, so a gate of the patched netlist can carry the name of an
        # unrelated base gate. Those names are given a prefix, which keeps every new cell apart from the base's.
        for name, inst in patched.instances.items():
            if ANONYMOUS.match(name):
                new_name = "eco" + name
                if new_name in base.instances:
                    raise NetlistError(f"{arguments.base}: {new_name} is taken")
                changed[name] = new_name

        statements = list(patched.statements)
        for name, new_name in changed.items():
            inst = patched.instances[name]
            statements[inst["statement"]] = statement_text(inst["master"], new_name, inst["pins"])
        text = ";".join(statements)
        if new_wires:
            declarations = "".join(f"  wire {wire};\n" for wire in new_wires)
            position = text.rindex("endmodule")
            text = text[:position] + declarations + text[position:]
        with open(arguments.out, "w") as handle:
            handle.write(text)

        with open(arguments.report, "w") as handle:
            handle.write(f"scan registers {len(base_scan)}\n")
            handle.write(f"scan_out ports {len(scan_out_source)}\n")
            handle.write(f"registers added {len(added)}\n")
            for key in added:
                handle.write(f"added {patched_flops[key]}\n")
            handle.write(f"registers renamed {len(renamed)}\n")
            for old, new in renamed:
                handle.write(f"renamed {old} {new}\n")
    except (NetlistError, OSError, KeyError) as error:
        print(f"eco_netlist: {error}", file=sys.stderr)
        return 1
    print(f"scan registers {len(base_scan)}, registers added {len(added)}, renamed {len(renamed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
