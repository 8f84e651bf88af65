#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_nets(path):
    nets = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise DefError(f"{path}: no UNITS line")
    units = int(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise DefError(f"{path}: cannot parse net '{statement[:60]}'")
        head, _, rest = statement[2:].partition("+")
        words = head.split(None, 1)
        name = words[0]
        pins = tuple(sorted(CONNECTION.findall(words[1] if len(words) > 1 else "")))
        route = ""
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", "+" + rest)
        if routed:
            route = ("+" + rest)[routed.start():]
            route = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", route)[0]
        segments = tuple(sorted(" ".join(piece.split()) for piece in re.split(r"\bNEW\b|\+\s+ROUTED\b|\+\s+FIXED\b", route) if piece.strip()))
        nets[name] = (pins, segments)
    return nets, units


def window(segments, units):
    xs, ys = [], []
    for segment in segments:
        last_x = last_y = None
        for x, y in POINT.findall(segment):
            last_x = last_x if x == "*" else int(x)
            last_y = last_y if y == "*" else int(y)
            if last_x is not None and last_y is not None:
                xs.append(last_x)
                ys.append(last_y)
    if not xs:
        return None
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def main():
    parser = argparse.ArgumentParser(description="nets of a routed DEF whose wiring differs from a start DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--list", help="file for one line per changed net")
    parser.add_argument("--report", help="file for the counts")
    arguments = parser.parse_args()
    try:
        base, units = read_nets(arguments.base)
        eco, _ = read_nets(arguments.eco)
    except (OSError, DefError) as error:
        print(f"eco_nets: {error}", file=sys.stderr)
        return 2

    classes = {"new": [], "pins changed": [], "wires changed": []}
    for name, (pins, segments) in eco.items():
        if name not in base:
            kind = "new"
        elif base[name][0] != pins:
            kind = "pins changed"
        elif base[name][1] != segments:
            kind = "wires changed"
        else:
            continue
        classes[kind].append((name, window(segments, units)))
    removed = [name for name in base if name not in eco]

    lines = [f"nets in the start {len(base)}", f"nets in the result {len(eco)}", f"nets removed {len(removed)}"]
    lines += [f"nets {kind} {len(entries)}" for kind, entries in classes.items()]
    total = len(removed) + sum(len(entries) for entries in classes.values())
    lines.append(f"nets rerouted {total}")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, entries in classes.items():
                for name, box in entries:
                    area = "unrouted" if box is None else " ".join(f"{value:.3f}" for value in box)
                    handle.write(f"{kind.replace(' ', '_')} {name} {area}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
