#!/usr/bin/env python3
import argparse
import collections
import glob
import re
import sys

from eco_netlist import NetlistError, read_directions

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire|inout|module|endmodule|assign)\b")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PORT_UNITS = {"fab_": "u_ingress", "host_": "u_snoop", "pool_": "u_mem_writer", "rdp_": "u_tracker",
              "ahb_": "u_ahb_slave", "scan_": "scan"}
ADDRESS_REGISTER = re.compile(r"^u_tracker\.g_write\[\d+\]\.addr_q|^u_ingress\.head_addr_q")
UPDATE_NAME = re.compile(r"^eco\d+$")
PATCHED_NAME = re.compile(r"^eco_\d+_$")
SEARCH_LIMIT = 20000


def family(master):
    return re.sub(r"(x\d\w*)?_ASAP7_75t_\w+$", "", master)


def unit_of(name):
    name = name.lstrip("\\")
    for prefix, unit in PORT_UNITS.items():
        if name.startswith(prefix):
            return unit
    match = re.match(r"(u_\w+)", name)
    return match.group(1) if match else None


class Design:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        self.instances = {}
        self.drivers = {}
        self.readers = collections.defaultdict(list)
        self.output_ports = set()
        for statement in text.split(";"):
            stripped = statement.strip()
            if not stripped:
                continue
            declaration = DECLARATION.match(stripped)
            if declaration:
                if declaration.group(1) == "output":
                    self.output_ports.update(self.declared_names(stripped))
                continue
            match = INSTANCE.match(stripped)
            if not match:
                raise NetlistError(f"{path}: cannot parse '{stripped[:80]}'")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
                pins[pin] = nets
                output = directions.get(master, {}).get(pin) == "OUTPUT"
                for net in nets:
                    if output:
                        self.drivers[net] = name
                    else:
                        self.readers[net].append(name)
            self.instances[name] = (master, pins)

    @staticmethod
    def declared_names(statement):
        width = re.search(r"\[(\d+):(\d+)\]", statement)
        names = [word for word in statement.replace(",", " ").split()[1:] if not word.startswith("[")]
        if not width:
            return names
        high, low = int(width.group(1)), int(width.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    def is_gate(self, name):
        master = self.instances[name][0]
        return not FLOP.match(master) and not master.startswith("fakeregfile")

    def outputs(self, name):
        return [net for nets in self.instances[name][1].values() for net in nets if self.drivers.get(net) == name]

    def inputs(self, name):
        return [net for nets in self.instances[name][1].values() for net in nets if self.drivers.get(net) != name]

    # units of the registers, macros and output ports that a cell's output reaches
    def sink_units(self, name):
        units = collections.Counter()
        seen = {name}
        frontier = [name]
        while frontier and len(seen) < SEARCH_LIMIT:
            following = []
            for cell in frontier:
                for net in self.outputs(cell):
                    if net in self.output_ports:
                        units[unit_of(net)] += 1
                    for reader in self.readers.get(net, []):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if self.is_gate(reader):
                            following.append(reader)
                        else:
                            units[unit_of(reader)] += 1
            frontier = following
        return units

    # registers, macros and input ports in a cell's fan-in cone
    def support(self, name):
        leaves = set()
        seen = {name}
        frontier = [name]
        while frontier and len(seen) < SEARCH_LIMIT:
            following = []
            for cell in frontier:
                for net in self.inputs(cell):
                    driver = self.drivers.get(net)
                    if driver is None:
                        leaves.add(net)
                    elif driver not in seen:
                        seen.add(driver)
                        if self.is_gate(driver):
                            following.append(driver)
                        else:
                            leaves.add(driver)
            frontier = following
        return leaves


def read_changes(path):
    changes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("added", "removed", "resized") or len(words) < 3:
                raise NetlistError(f"{path}: cannot parse '{line.strip()}'")
            changes.append(words)
    return changes


# An added gate is a copy when a base gate of the same kind reads the same nets, counting copies found before.
def copies_of_base(design, added, base_names):
    signature = {}
    for name in base_names:
        if name in design.instances and design.is_gate(name):
            key = (family(design.instances[name][0]), tuple(sorted(design.inputs(name))))
            signature.setdefault(key, name)
    equal_net = {}
    copies = {}
    changed = True
    while changed:
        changed = False
        for name in added:
            if name in copies or not design.is_gate(name):
                continue
            inputs = tuple(sorted(equal_net.get(net, net) for net in design.inputs(name)))
            base = signature.get((family(design.instances[name][0]), inputs))
            if base is None:
                continue
            copies[name] = base
            for net, base_net in zip(design.outputs(name), design.outputs(base)):
                equal_net[net] = base_net
            changed = True
    return copies


def reason_of(name, master, design, copies):
    kind = family(master)
    if FLOP.match(master):
        return "register"
    if UPDATE_NAME.match(name):
        if kind.startswith("TIE"):
            return "tie by the update"
        if kind in ("INV", "CKINV"):
            return "inverter by the update"
        return "buffer by the update"
    if name in copies:
        return "copy of a base gate"
    leaves = [leaf.split("$")[0] for leaf in design.support(name)]
    if leaves and all(ADDRESS_REGISTER.match(leaf) for leaf in leaves):
        return "address compare"
    return "new logic"


def main():
    parser = argparse.ArgumentParser(description="Sorts the cells that a netlist update adds and removes by unit, kind and reason.")
    parser.add_argument("--changes", required=True, help="cells_changed.txt of the update")
    parser.add_argument("--updated", required=True, help="netlist after the update")
    parser.add_argument("--base", required=True, help="netlist of the base before the update")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
        directions = read_directions(lef_files)
        changes = read_changes(arguments.changes)
        updated = Design(arguments.updated, directions)
        base = Design(arguments.base, directions)

        added = [words[1] for words in changes if words[0] == "added"]
        missing = [name for name in added if name not in updated.instances]
        if missing:
            raise NetlistError(f"{arguments.updated}: {len(missing)} added cells are missing, such as {missing[0]}")
        removed = [words[1] for words in changes if words[0] == "removed"]
        missing = [name for name in removed if name not in base.instances]
        if missing:
            raise NetlistError(f"{arguments.base}: {len(missing)} removed cells are missing, such as {missing[0]}")

        added_set = set(added)
        copies = copies_of_base(updated, added, [name for name in updated.instances if name not in added_set])

        rows = collections.Counter()
        for change, design, names in (("added", updated, added), ("removed", base, removed)):
            for name in names:
                master = design.instances[name][0]
                if FLOP.match(master) or master.startswith("fakeregfile"):
                    unit = unit_of(name) or "top"
                else:
                    units = design.sink_units(name)
                    unit = units.most_common(1)[0][0] if units else "unread"
                    unit = unit or "top"
                reason = reason_of(name, master, design, copies) if change == "added" else "removed"
                rows[(change, unit, reason, family(master))] += 1
    except (NetlistError, OSError) as error:
        print(f"eco_cell_classes: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        for title, index in (("unit", 1), ("reason", 2), ("kind", 3)):
            handle.write(f"by {title}\n")
            totals = collections.Counter()
            for key, count in rows.items():
                totals[(key[0], key[index])] += count
            for (change, value), count in sorted(totals.items(), key=lambda item: (item[0][0], -item[1])):
                handle.write(f"  {change:8} {value:28} {count:6}\n")
        handle.write("by unit, reason and kind\n")
        for key, count in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], -item[1])):
            handle.write(f"  {key[0]:8} {key[1]:14} {key[2]:24} {key[3]:10} {count:6}\n")
    print(f"added {len(added)}, removed {len(removed)}, copies of base gates {len(copies)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
