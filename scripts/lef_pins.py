#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    """Size and every pin of the first MACRO in a LEF, as {pin: (direction, use, shapes)}."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", tuple(sorted(shapes)))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF views of a block.")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        first_size, first = read_pins(arguments.first)
        second_size, second = read_pins(arguments.second)
    except (OSError, ValueError) as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        return 2
    differences = []
    if first_size != second_size:
        differences.append(f"size {' x '.join(first_size)} against {' x '.join(second_size)}")
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"pin {name} only in {arguments.first}")
        elif name not in first:
            differences.append(f"pin {name} only in {arguments.second}")
        elif first[name] != second[name]:
            differences.append(f"pin {name} differs: {first[name]} against {second[name]}")
    for line in differences:
        print(line)
    shapes = sum(len(pin[2]) for pin in first.values())
    print(f"{len(first)} and {len(second)} pins, {shapes} shapes in the first; {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
