import os
import sys

import klayout.db as db

# sky130 layer numbers of li1 to met5, whose pin shapes (datatype 16) are also drawn (datatype 20)
PIN_LAYERS = range(67, 73)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

design = os.environ["DESIGN_NAME"]
source = os.environ["GDS_INPUT"]
target = os.environ["GDS_OUTPUT"]

# DEF with the kit's cells
# the LEF files are named by absolute path, because the technology file counts its own from the DEF's folder
technology = db.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
layouts = [os.environ["CELL_GDS"]] + os.environ.get("ADDITIONAL_GDS", "").split()
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {source}")

# every placed cell must have come from the kit's layout
missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(set(missing))} cells without layout, such as {sorted(set(missing))[:5]}")

# pins drawn as metal
# the top's wires end on the drawing layer, so the lane's pins must be metal there too
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in PIN_LAYERS and info.datatype == PIN_DATATYPE:
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        sys.exit(f"gds: a second top cell {cell.name}")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
layout.write(target)
print(f"gds: {target}, {layout.cells()} cells, {copied} pin shapes drawn as metal")
