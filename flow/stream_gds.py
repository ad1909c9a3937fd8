# ============================================================================
# stream_gds.py    Final DEF merged with the cell layouts into GDS
# ============================================================================

import sys

import pya

# Inputs, given by klayout -rd
technology_file = globals()["technology"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
top_name = globals()["top"]

# ----------------------------------------------------------------------------
# Technology and cell layouts
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# The .lyt names its LEF by a path from the DEF's folder. The full list is
# given here with absolute paths instead, so the vias do not depend on where
# the DEF lies.
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

libraries = []
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top_name}")

# Cells that neither a GDS nor a LEF drew come in empty.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top_name]
if empty:
    print(f"stream_gds: {len(empty)} cells with no layout, such as {', '.join(sorted(empty)[:5])}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The reader puts the block's pins on datatype 251, which the KLayout deck
# does not read as metal. They are copied onto the drawn layer, datatype 0.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"stream_gds: {copied} pin shapes copied to datatype 0")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# Routed vias sit in the top cell or in via cells below it, never in the
# cells of the kit.
kit_cells = [cell.cell_index() for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name]
vias = 0
for number in (21, 25, 35, 45, 55, 65, 75, 85):
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_cells(kit_cells)
    while not shapes.at_end():
        vias += 1
        shapes.next()
print(f"stream_gds: {vias} via shapes outside the cells")
if vias == 0:
    sys.exit("stream_gds: the top cell has no vias, so the LEF's via definitions were not read")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file}")
