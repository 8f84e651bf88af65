#!/usr/bin/env python3
"""List the windows of one sign-off DRC run and its markers by rule.

Reads the folder that a sign-off run wrote (its drc/ subfolder): each
windowN.gds is a clip of the die, and violations.txt the markers that the run
counted, one a line with its rule first.
The window's place is read from the edges of the clip's layer extents, and given
as column and row of the die's grid of windows, counted from the southwest
corner.
This makes the tables of the DRC window record; it judges nothing.
"""
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS = 19
ROWS = 13
# the clip reaches this far (um) beyond its grid square
HALO = 0.6


def die_of(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return x0, y0, x1, y1
    raise SystemExit(f"{def_path}: no DIEAREA")


def place_of(gds_path, die, units):
    """Column and row of the grid square that a window clip covers.

    A clip holds the shapes that touch its grid square and a thin halo round it,
    so each layer's extent starts about a halo before the square and ends about a
    halo after it. Each layer's edges vote for a column and a row, and the most
    common wins. Layers that span the die (the outline, long straps) are left out.
    """
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    x0, y0, x1, y1 = (value / units for value in die)
    width = (x1 - x0) / COLUMNS
    height = (y1 - y0) / ROWS
    columns, rows = collections.Counter(), collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() < 0.5 * (x1 - x0):
            columns[round((box.left - x0 + HALO) / width)] += 1
            columns[round((box.right - x0 - HALO) / width) - 1] += 1
        if box.height() < 0.5 * (y1 - y0):
            rows[round((box.bottom - y0 + HALO) / height)] += 1
            rows[round((box.top - y0 - HALO) / height) - 1] += 1
    if not columns or not rows:
        raise SystemExit(f"{gds_path}: no shapes to place the window by")
    column = columns.most_common(1)[0][0]
    row = rows.most_common(1)[0][0]
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise SystemExit(f"{gds_path}: window placed off the grid at {column},{row}")
    return column, row


def markers_of(path):
    counts = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: not a marker line: {line.rstrip()}")
            counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of one sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die's outline")
    arguments = parser.parse_args()

    drc = os.path.join(arguments.run, "drc")
    windows = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                     key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not windows:
        raise SystemExit(f"{drc}: no window clips")
    die = die_of(arguments.def_path)
    places = [place_of(path, die, 1000.0) for path in windows]
    report = os.path.join(drc, "violations.txt")
    if not os.path.exists(report):
        raise SystemExit(f"{report}: missing, so the markers are unknown")
    counts = markers_of(report)
    places.sort()
    if len(set(places)) != len(places):
        print(f"warning: {len(places) - len(set(places))} windows share a grid square", file=sys.stderr)
    print(f"windows {len(places)}: " + " ".join(f"{column},{row}" for column, row in places))
    total = sum(counts.values())
    rules = ", ".join(f"{rule} {count}" for rule, count in counts.most_common())
    print(f"markers {total} in {len(counts)} rules: {rules}")


if __name__ == "__main__":
    main()
