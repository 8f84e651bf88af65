#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from eco_nets import DefError, read_nets

BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*on Layer\s*(\S+)")
CONGESTED = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)")


class ReportError(Exception):
    pass


def read_violations(path):
    violations = []
    rule = nets = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
            elif "srcs:" in line:
                nets = [word.split(":", 1)[1].replace("\\", "") for word in line.split("srcs:", 1)[1].split()]
            elif "bbox" in line:
                match = BOX.search(line)
                if not match or rule is None or nets is None:
                    raise ReportError(f"{path}: cannot parse '{line.strip()}'")
                box = tuple(float(value) for value in match.groups()[:4])
                violations.append((rule, match.group(5), nets, box))
                rule = nets = None
    return violations


def read_congestion(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = CONGESTED.search(line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
            elif "bbox" in line:
                raise ReportError(f"{path}: cannot parse '{line.strip()}'")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Route violations by rule, layer and the kind of nets that carry them.")
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--eco", required=True, help="DEF of the design that was routed")
    parser.add_argument("--violations", required=True)
    parser.add_argument("--congestion", help="congestion report of the global route")
    arguments = parser.parse_args()
    try:
        base, _ = read_nets(arguments.base)
        eco, _ = read_nets(arguments.eco)
        violations = read_violations(arguments.violations)
        congested = read_congestion(arguments.congestion) if arguments.congestion else []
    except (OSError, DefError, ReportError) as error:
        print(f"route_violations: {error}", file=sys.stderr)
        return 2

    def kind(name):
        if not name:
            return "blockage or pin"
        if name not in base:
            return "new"
        if name in eco and eco[name][0] != base[name][0]:
            return "pins changed"
        return "unchanged pins"

    by_rule = collections.Counter()
    by_pair = collections.Counter()
    nets_by_kind = collections.defaultdict(set)
    inside = 0
    for rule, layer, nets, (x0, y0, x1, y1) in violations:
        by_rule[f"{rule} on {layer}"] += 1
        kinds = sorted({kind(name) for name in nets})
        by_pair[" and ".join(kinds)] += 1
        for name in nets:
            nets_by_kind[kind(name)].add(name)
        if any(x0 < cx1 and x1 > cx0 and y0 < cy1 and y1 > cy0 for cx0, cy0, cx1, cy1 in congested):
            inside += 1

    print(f"violations {len(violations)}")
    if arguments.congestion:
        print(f"violations in gcells over capacity {inside} of {len(violations)}, {len(congested)} such gcells")
    print("by rule and layer")
    for key, count in by_rule.most_common(12):
        print(f"  {key}: {count}")
    print("by the kinds of nets in each violation")
    for key, count in by_pair.most_common():
        print(f"  {key}: {count}")
    print("nets in violations by kind")
    for key in ("new", "pins changed", "unchanged pins", "blockage or pin"):
        print(f"  {key}: {len(nets_by_kind[key])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
