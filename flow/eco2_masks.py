# ============================================================================
# eco2_masks.py    Masks that differ between two GDS files
# ============================================================================

import re
import sys

import klayout.db as db

# Layers of the routing and its cuts, which a metal-only change may alter
METAL_AND_VIA = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
                 "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"}


def layer_names(lyp):
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>",
                                   open(lyp).read()):
        words = name.split()
        names[source] = words[3] if len(words) > 3 else name
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco2_masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


start_path, final_path, lyp = sys.argv[1:4]
names = layer_names(lyp)
start, start_top = load(start_path)
final, final_top = load(final_path)
faults = []

if start.dbu != final.dbu:
    faults.append(f"database units differ ({start.dbu} and {final.dbu})")

# Cells below the top, compared shape by shape on every layer
start_cells = {cell.name: cell for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
final_cells = {cell.name: cell for cell in final.each_cell() if cell.cell_index() != final_top.cell_index()}
if set(start_cells) != set(final_cells):
    faults.append(f"cells differ: {sorted(set(start_cells) ^ set(final_cells))[:5]}")


def shapes(layout, cell, index):
    return db.Region(cell.begin_shapes_rec(index))


def layer_map(layout):
    return {f"{info.layer}/{info.datatype}": index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


start_layers = layer_map(start)
final_layers = layer_map(final)
changed_cells = []
for name in sorted(set(start_cells) & set(final_cells)):
    for key in sorted(set(start_layers) | set(final_layers)):
        a = db.Region(start_cells[name].begin_shapes_rec(start_layers[key])) if key in start_layers else db.Region()
        b = db.Region(final_cells[name].begin_shapes_rec(final_layers[key])) if key in final_layers else db.Region()
        if not (a ^ b).is_empty():
            changed_cells.append(f"{name} on {key}")
            break
if changed_cells:
    faults.append(f"{len(changed_cells)} cells below the top differ, e.g. {changed_cells[:3]}")

# A cell whose layers are all metal and via layers is a via of the routing.
def routing_cells(layout):
    found = set()
    for cell in layout.each_cell():
        used = {names.get(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}", "unnamed")
                for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
        if used and used <= METAL_AND_VIA:
            found.add(cell.name)
    return found


vias = routing_cells(start) | routing_cells(final)


# Placements of the other cells in the top
def placements(layout, top):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()
                  if layout.cell(inst.cell_index).name not in vias)


start_places = placements(start, start_top)
final_places = placements(final, final_top)
if start_places != final_places:
    faults.append(f"cell placements differ: {len(set(start_places) ^ set(final_places))} of {len(start_places)}")
print(f"Cells: {len(start_cells)} below the top, {len(vias)} of them vias, "
      f"{len(start_places)} cell placements in the top")

# Every layer flat, vias and cells included
print("Layer     Name        Area of difference (um2)")
changed = []
store = db.DeepShapeStore()
for key in sorted(set(start_layers) | set(final_layers), key=lambda text: tuple(map(int, text.split("/")))):
    a = db.Region(start_top.begin_shapes_rec(start_layers[key]), store) if key in start_layers else db.Region()
    b = db.Region(final_top.begin_shapes_rec(final_layers[key]), store) if key in final_layers else db.Region()
    difference = a ^ b
    if difference.is_empty():
        continue
    name = names.get(key, "unnamed")
    area = difference.area() * start.dbu * start.dbu
    print(f"{key:<9} {name:<11} {area:>24.3f}")
    changed.append(name)
    if name not in METAL_AND_VIA:
        faults.append(f"layer {key} ({name}) differs, and it is no metal or via layer")
print(f"Masks that differ: {', '.join(sorted(set(changed))) or 'none'}")

if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1)
print("PASS only metal and via layers differ")
