#!/usr/bin/env python3
"""Locate the windows that a sampled DRC run cut, as column.row on the die's grid.

usage: drc_windows.py DEF DRC_DIR [DRC_DIR ...]
Prints one line per run folder, then the windows that no folder covers.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db

COLUMNS = 21
ROWS = 15
# A window holds every wire and via that touches its grid cell grown by a
# margin of 0.6 um, and each of them narrows the columns and rows that the
# window can be. Cells come whole, so their layers (M1 and below) are left out.
ROUTING = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
TOUCH = 0.65


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"{def_path}: no DIEAREA")


def window_of(gds_path, width, height):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    pitch_x = width / COLUMNS
    pitch_y = height / ROWS
    columns = [0, COLUMNS - 1]
    rows = [0, ROWS - 1]
    shapes = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in ROUTING:
            continue
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            shapes += 1
            columns[0] = max(columns[0], math.ceil((box.left - TOUCH) / pitch_x) - 1)
            columns[1] = min(columns[1], math.floor((box.right + TOUCH) / pitch_x))
            rows[0] = max(rows[0], math.ceil((box.bottom - TOUCH) / pitch_y) - 1)
            rows[1] = min(rows[1], math.floor((box.top + TOUCH) / pitch_y))
    if not shapes:
        raise SystemExit(f"{gds_path}: no shape")
    if columns[0] != columns[1] or rows[0] != rows[1]:
        raise SystemExit(f"{gds_path}: window not told apart: columns {columns}, rows {rows}")
    return columns[0], rows[0]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    width, height = die_size(sys.argv[1])
    covered = set()
    for folder in sys.argv[2:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)", p).group(1)))
        if not paths:
            raise SystemExit(f"{folder}: no window GDS")
        windows = sorted({window_of(p, width, height) for p in paths})
        if len(windows) != len(paths):
            raise SystemExit(f"{folder}: {len(paths)} windows but {len(windows)} places")
        new = [w for w in windows if w not in covered]
        covered.update(windows)
        print(f"{folder}: {len(windows)} windows, {len(new)} new: "
              + " ".join(f"{c}.{r}" for c, r in windows))
    left = [(c, r) for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in covered]
    print(f"covered {len(covered)} of {COLUMNS * ROWS}; not covered {len(left)}: "
          + " ".join(f"{c}.{r}" for c, r in left))


if __name__ == "__main__":
    main()
