#!/usr/bin/env python3
"""Usage: check_gds.py GDS TOP KIT_GDS..."""
import sys

import klayout.db as db

gds_path, top_name, kit_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(gds_path)
misses = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    misses.append(f"top cells {tops}, expected {top_name} alone")

# Some SRAM leaf cells are empty in the kit's own layouts.
kit_empty = set()
for path in kit_paths:
    kit = db.Layout()
    kit.read(path)
    kit_empty |= {cell.name for cell in kit.each_cell() if cell.is_empty()}

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in kit_empty:
        misses.append(f"{name} is empty")

# Active area (Activ, 1/0) marks a cell drawn to the device level. An
# abstract from a LEF holds metal only. Via cells are metal by nature.
active = layout.find_layer(1, 0)
placed = 0
if layout.has_cell(top_name):
    top = layout.cell(top_name)
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        placed += 1
        if active is None or cell.begin_shapes_rec(active).at_end():
            misses.append(f"{cell.name} has no active area")
else:
    misses.append(f"no cell {top_name}")

for miss in misses:
    print(f"check_gds: {miss}")
print(f"check_gds: {gds_path}, {layout.cells()} cells, {placed} placed masters, "
      f"{len([name for name in empty if name in kit_empty])} empty as in the kit: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
