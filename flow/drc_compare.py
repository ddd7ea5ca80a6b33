#!/usr/bin/env python3
"""Compare the kit deck's markers in windows that sign-off never drew with
those in windows that sign-off drew and passed.

usage: drc_compare.py --def DEF --checked LYRDB... --unchecked LYRDB...
Only the markers inside a window's own grid cell count: the margin around it
holds cells and vias cut whole at its edge, and lies in a neighbouring cell
that its own window judges. Fails on a rule that marks an unchecked window but
no checked one, and on a report that cannot be read.
"""
import argparse
import collections
import os
import sys

import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import COLUMNS, ROWS, die_size  # noqa: E402


def grid_cell(path, width, height):
    name = os.path.basename(path).rsplit(".", 1)[0]
    try:
        column, row = (int(part) for part in name.removeprefix("window_").split("_"))
    except ValueError:
        raise SystemExit(f"{path}: not named window_COLUMN_ROW")
    return (column * width / COLUMNS, row * height / ROWS, (column + 1) * width / COLUMNS, (row + 1) * height / ROWS)


def centre(value):
    for test, get in (("is_edge", "edge"), ("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair")):
        if getattr(value, test)():
            box = getattr(value, get)().bbox()
            return (box.center().x, box.center().y)
    return None


def markers(path, cell):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: no report")
    database = rdb.ReportDatabase("")
    database.load(path)
    counts = collections.Counter()
    for item in database.each_item():
        places = [centre(value) for value in item.each_value()]
        if not places or None in places:
            raise SystemExit(f"{path}: a marker without a shape")
        x, y = places[0]
        if cell[0] <= x <= cell[2] and cell[1] <= y <= cell[3]:
            counts[database.category_by_id(item.category_id()).name().strip() or "(unnamed)"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--checked", nargs="+", required=True)
    parser.add_argument("--unchecked", nargs="+", required=True)
    args = parser.parse_args()
    width, height = die_size(args.def_path)

    known = collections.Counter()
    for path in args.checked:
        known.update(markers(path, grid_cell(path, width, height)))
    print(f"{len(args.checked)} windows that sign-off passed: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(known.items())))

    failed = 0
    for path in args.unchecked:
        counts = markers(path, grid_cell(path, width, height))
        new = sorted(rule for rule in counts if rule not in known)
        name = os.path.basename(path).rsplit(".", 1)[0]
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no marker"
        if new:
            failed += 1
            print(f"FAIL {name}: rules not seen in passed windows: {' '.join(new)} ({text})")
        else:
            print(f"ok   {name}: {text}")
    print(f"{len(args.unchecked)} windows, {failed} with markers of other rules")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
