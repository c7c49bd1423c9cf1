# Stream a routed level from its DEF, with the cells' and macros' own GDS.
# klayout -zz -r gds.py -rd def=DEF -rd out=GDS -rd top=NAME -rd map=MAP
#   -rd lefs="TECH CELLS ..." -rd gds="CELLS.gds ..." [-rd black_boxes="NAME ..."]

import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (67, 68, 69, 70, 71, 72)

def_file = globals()["def"]
lefs = lefs.split()
gds_files = gds.split()
black_boxes = set(globals().get("black_boxes", "").split())

# Cells enter from the DEF as empty shells and take their layout from the GDS
# files read after it, so no LEF shape doubles a drawn one.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

for name in gds_files:
    layout.read(name)

# Every cell but the black boxes must have drawn content by now.
empty = []
for cell in layout.each_cell():
    if cell.name == top or cell.name in black_boxes:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# Only the level's own top cell stays on top.
top_cell = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# The router's pin shapes come on the pin datatype only. A copy on the
# drawing datatype keeps them in the metal that DRC, LVS and the level above
# read, or wires from above can stop short of them.
for number in METAL_LAYERS:
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(number, DRAWING_DATATYPE)
    top_cell.shapes(target).insert(top_cell.shapes(source))

layout.write(out)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
