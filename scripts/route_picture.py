#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)")
CONGESTION = re.compile(r"congestion:(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# layer, fill color, frame color, fill pattern
STYLES = {
    "die": (1, 0xffffff, 0x404040, 1),
    "macro": (2, 0xb8e0a0, 0x60a040, 0),
    "congestion 1-2": (3, 0xffe080, 0xffe080, 0),
    "congestion 3-4": (4, 0xffa040, 0xffa040, 0),
    "congestion 5+": (5, 0xff6060, 0xff6060, 0),
    "new": (6, 0x8080ff, 0x4040c0, 0),
    "violation": (7, 0x000000, 0x000000, 0),
}


class InputError(Exception):
    pass


def read_reports(path):
    entries = []
    with open(path) as handle:
        level = None
        for line in handle:
            match = CONGESTION.search(line)
            if match:
                level = int(match.group(1))
            match = BOX.search(line)
            if match:
                entries.append((tuple(float(value) for value in match.groups()), level))
                level = None
            elif "bbox" in line:
                raise InputError(f"{path}: cannot parse '{line.strip()}'")
    return entries


def read_macros(def_file, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    die, macros, cells = None, [], {}
    with open(def_file) as handle:
        inside = False
        for line in handle:
            match = DIE.match(line)
            if match:
                die = tuple(int(value) / 1000.0 for value in match.groups())
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, _ = match.groups()
            width, height = sizes[master]
            box = (int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + width, int(y) / 1000.0 + height)
            cells[name.replace("\\", "")] = box
            if height > 5:
                macros.append(box)
    if die is None:
        raise InputError(f"{def_file}: no DIEAREA")
    return die, macros, cells


def main():
    parser = argparse.ArgumentParser(description="Picture of route violations over the congestion of a global route.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="congestion report of the global route")
    parser.add_argument("--violations", help="violation report of the detailed route")
    parser.add_argument("--cells", help="file with one added cell name a line, drawn in blue")
    parser.add_argument("--grow", type=float, default=0.4, help="um by which each violation is drawn larger")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    try:
        die, macros, cells = read_macros(arguments.def_file, arguments.lef)
        congestion = read_reports(arguments.congestion) if arguments.congestion else []
        violations = read_reports(arguments.violations) if arguments.violations else []
    except (OSError, InputError) as error:
        print(f"route_picture: {error}", file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("route")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macros:
        top.shapes(layers["macro"]).insert(db.DBox(*box))
    for box, level in congestion:
        kind = "congestion 1-2" if (level or 1) <= 2 else ("congestion 3-4" if level <= 4 else "congestion 5+")
        top.shapes(layers[kind]).insert(db.DBox(*box))
    if arguments.cells:
        with open(arguments.cells) as handle:
            for name in (line.strip().replace("\\", "") for line in handle):
                if name in cells:
                    top.shapes(layers["new"]).insert(db.DBox(*cells[name]))
    grow = arguments.grow
    for (x0, y0, x1, y1), _ in violations:
        top.shapes(layers["violation"]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame, pattern) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"{len(congestion)} congested gcells and {len(violations)} violations in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
