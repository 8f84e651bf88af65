#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# layer, fill color, frame color, fill pattern
STYLES = {
    "cell": (1, 0xd8d8d8, 0xa0a0a0, 0),
    "macro": (2, 0xb8e0a0, 0x60a040, 0),
    "rows": (3, 0x4060ff, 0x2040ff, 1),
    "new": (4, 0xe02020, 0xa00000, 0),
}


def read_sizes(paths):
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
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of an area of a layout with the cells that a change added.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="file with one added cell name a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--rows", nargs=4, type=float, help="the ECO rows, x0 y0 x1 y1 in um, framed if given")
    parser.add_argument("--grow", type=float, default=0.0, help="um by which each added cell is drawn larger")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    with open(arguments.cells) as handle:
        added = {line.strip().replace("\\", "") for line in handle if line.strip()}
    x0, y0, x1, y1 = arguments.area

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
    found = 0
    with open(arguments.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if PHYSICAL.match(master) or master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / 1000.0, int(y) / 1000.0
            if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
                continue
            name = name.replace("\\", "")
            kind = "new" if name in added else ("macro" if height > 5 else "cell")
            found += kind == "new"
            grow = arguments.grow if kind == "new" else 0.0
            top.shapes(layers[kind]).insert(db.DBox(left - grow, bottom - grow, left + width + grow, bottom + height + grow))
    if arguments.rows:
        top.shapes(layers["rows"]).insert(db.DBox(*arguments.rows))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in ("cell", "macro", "rows", "new"):
        number, fill, frame, pattern = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 2 if kind == "rows" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"{found} added cells in the picture of {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
