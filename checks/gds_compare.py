import os
import re
import sys

import klayout.db as db

HELD = ["M6", "M7", "V5", "V6"]


def fail(reason):
    print(f"FAIL gds_compare: {reason}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: gds_compare.py START_GDS CHANGED_GDS LAYER_MAP_LYT")
start, changed, technology = sys.argv[1:]
for path in (start, changed, technology):
    if not os.path.isfile(path):
        fail(f"cannot run: no file {path}")

# LAYER NAMES
with open(technology) as file:
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", file.read())
names = {(int(layer), int(datatype)): name for name, layer, datatype in entries}
for name in HELD:
    if name not in names.values():
        fail(f"cannot run: no layer {name} in the map of {technology}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot run: {path} is not readable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"cannot run: {path} has {len(tops)} top cells")
    return layout, tops[0]


start_layout, start_top = read(start)
changed_layout, changed_top = read(changed)

# CELLS
# The instances of the top cell other than vias, by cell and placement, must be the
# same: a metal-only change moves, adds and removes nothing. Vias are cells of
# their own in the stream (VIA_*) and are compared with the layers below.
def is_via(layout, index):
    return layout.cell(index).name.startswith("VIA_")


def instances(layout, top):
    found = set()
    for instance in top.each_inst():
        if not is_via(layout, instance.cell_index):
            found.add((layout.cell(instance.cell_index).name, str(instance.trans)))
    return found


start_instances = instances(start_layout, start_top)
changed_instances = instances(changed_layout, changed_top)
print(f"instances {len(start_instances)} and {len(changed_instances)}, "
      f"{len(start_instances ^ changed_instances)} differ")

# WIRES AND VIAS BY LAYER
# Wires and pins are shapes of the top cell, and vias are shapes of the via cells
# placed in it. Each layer is compared as merged polygons, so that a shape written
# in two pieces counts as the same shape.
layers = set()
for layout in (start_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
changed_layers = []
print("layer shapes_start shapes_changed area_differing_um2")
for key in sorted(layers):
    regions = []
    for layout, top in ((start_layout, start_top), (changed_layout, changed_top)):
        index = layout.find_layer(*key)
        region = db.Region()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                      if is_via(layout, cell.cell_index())])
            region = db.Region(shapes)
        regions.append((region, layout.dbu))
    (region_start, dbu), (region_changed, _) = regions
    count_start, count_changed = region_start.count(), region_changed.count()
    difference = (region_start ^ region_changed).area() * dbu * dbu
    name = names.get(key, f"{key[0]}/{key[1]}")
    state = "changed" if difference > 0 else "unchanged"
    if difference > 0:
        changed_layers.append(name)
    print(f"{name} {count_start} {count_changed} {difference:.4f} {state}")

held_changed = [name for name in changed_layers if name.split(".")[0] in HELD]
if start_instances ^ changed_instances:
    fail(f"{len(start_instances ^ changed_instances)} instances differ")
if held_changed:
    fail(f"held layers changed: {' '.join(held_changed)}")
print(f"PASS gds_compare: changed {' '.join(changed_layers) or 'nothing'}; "
      f"{' '.join(HELD)} and every cell unchanged")
