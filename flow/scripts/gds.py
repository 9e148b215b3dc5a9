import os
import sys

import pya

# Variables come from klayout -rd: def_file, tech_file, lef_files, gds_files, top, out_file.
METALS = (67, 68, 69, 70, 71, 72)   # li1, met1 to met5
PIN = 16
DRAWING = 20


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes a relative LEF path from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False

# Every macro of the DEF becomes an empty cell, which the kit's GDS then fills.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
tops = [cell for cell in layout.top_cells() if cell.name == top]
if len(tops) != 1:
    fail(f"{def_file} has no top cell {top}")
design = tops[0]
used = {layout.cell(index).name for index in design.called_cells()}

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files.split():
    layout.read(path, gds_options)

# The library GDS brings every cell it holds, and only those that the design uses stay.
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

empty = sorted(name for name in used
               if not name.startswith("VIA_") and layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

# The block's own pins are drawn on the pin datatype alone, and the top level's wires can stop
# short of them unless they are drawing too.
copied = 0
for number in METALS:
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    shapes = design.shapes(pin)
    design.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"pin shapes copied to the drawing datatype: {copied}")
if copied == 0:
    fail("the block has no pin shapes")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"wrote {out_file} with {len(used)} cells under {top}")
