import glob
import os
import sys

import pya

# inputs, given with klayout -rd
platform = platform_dir  # noqa: F821
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(abstract_dir, f"{macro}.lef") for macro in macros.split()]  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# The cells carry only their LEF views so far; each gets its drawn layout
# from the kit's GDS. A macro without a GDS stays an empty cell under its
# own name, as a reference for the integrator.
libraries = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
drawn = set()
for gds in libraries:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
black_boxes = set(macros.split())  # noqa: F821
for cell in layout.each_cell():
    if cell.name in drawn or cell.name in black_boxes:
        cell.clear()
for gds in libraries:
    layout.read(gds)

# library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if name not in black_boxes]
if missing:
    print("cells without a layout: " + ", ".join(sorted(missing)))
    sys.exit(1)
if layout.top_cells() != [top]:
    print("more than one top cell: " + ", ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

layout.write(gds_file)  # noqa: F821
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells, black boxes {', '.join(empty) or 'none'}")  # noqa: F821
