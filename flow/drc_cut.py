#!/usr/bin/env python3
"""Cut windows of the die's grid out of a GDS, for the kit's DRC deck.

usage: drc_cut.py [--defect] GDS DEF OUT_DIR COLUMN.ROW [COLUMN.ROW ...]
Each window is its grid cell grown by 0.6 um, with every cell and every wire
that touches it kept whole, and goes to OUT_DIR/window_COLUMN_ROW.gds.
--defect adds three M3 wires 10 nm wide in each window, for the check's
failing case.
"""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import COLUMNS, ROWS, die_size  # noqa: E402

MARGIN = 0.6


M3 = (30, 0)


def cut(source, top, box, path, defect):
    target = db.Layout()
    target.dbu = source.dbu
    cell = target.create_cell(top.name)
    layers = {layer: target.layer(source.get_info(layer)) for layer in source.layer_indexes()}
    search = box.to_itype(source.dbu)

    for layer, copy in layers.items():
        for shape in top.shapes(layer).each_overlapping(search):
            cell.shapes(copy).insert(shape)

    # cells whole and flat, as placed; of a via array only the vias that touch
    count = 0
    for instance in top.each_overlapping_inst(search):
        array = instance.cell_inst
        extent = source.cell(instance.cell_index).bbox()
        if array.is_regular_array():
            placements = [place for place in array.each_cplx_trans() if extent.transformed(place).touches(search)]
        else:
            placements = [instance.cplx_trans]
        # a cell larger than the window (the rails' vias) gives only what touches
        whole = extent.width() <= search.width() and extent.height() <= search.height()
        for place in placements:
            count += 1
            local = search.transformed(place.inverted())
            for layer, copy in layers.items():
                if whole:
                    iterator = source.begin_shapes(instance.cell_index, layer)
                else:
                    iterator = source.cell(instance.cell_index).begin_shapes_rec_touching(layer, local)
                while not iterator.at_end():
                    cell.shapes(copy).insert(iterator.shape(), place * iterator.trans())
                    iterator.next()
    if defect:
        layer = target.layer(*M3)
        for place in (0.25, 0.5, 0.75):
            x = box.left + place * box.width()
            y = box.bottom + place * box.height()
            cell.shapes(layer).insert(db.DBox(x, y, x + 0.010, y + 0.5).to_itype(target.dbu))
    target.write(path)
    return count


def main():
    arguments = sys.argv[1:]
    defect = "--defect" in arguments
    if defect:
        arguments.remove("--defect")
    if len(arguments) < 4:
        raise SystemExit(__doc__)
    gds, def_path, out_dir = arguments[:3]
    width, height = die_size(def_path)
    source = db.Layout()
    source.read(gds)
    top = source.top_cell()
    os.makedirs(out_dir, exist_ok=True)
    for name in arguments[3:]:
        column, row = (int(part) for part in name.split("."))
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            raise SystemExit(f"{name}: not a window of the {COLUMNS} by {ROWS} grid")
        box = db.DBox(column * width / COLUMNS, row * height / ROWS,
                      (column + 1) * width / COLUMNS, (row + 1) * height / ROWS).enlarged(MARGIN, MARGIN)
        path = os.path.join(out_dir, f"window_{column}_{row}.gds")
        count = cut(source, top, box, path, defect)
        print(f"{name}: {count} instances, {box}")


if __name__ == "__main__":
    main()
