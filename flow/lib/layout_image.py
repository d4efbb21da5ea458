import os
import re
import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
png_file = os.environ["PNG"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
level = os.environ["LEVEL"]
macro_names = os.environ["MACROS"].split()

# PLACED LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_numbers = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
scale = units / (1.0 / source.dbu)
die = db.Box(*[round(value / scale) for value in die_numbers])

# DRAWING LAYERS
image = db.Layout()
image.dbu = source.dbu
cell = image.create_cell(top.name)
layer = {name: image.layer(number, 0) for number, name in enumerate(
    ["die", "band", "port_band", "cells", "partition", "sram", "strap"], start=1)}

cell.shapes(layer["die"]).insert(die)
macros = []
for inst in top.each_inst():
    box = inst.bbox()
    master = inst.cell.name
    if master in macro_names:
        macros.append(box)
        cell.shapes(layer["partition" if master.startswith("mbf_") else "sram"]).insert(box)
    else:
        cell.shapes(layer["cells"]).insert(box)

# Bands are the slices of the core between macro edges, as in the
# floorplan reports. At the top the northmost slice is the port band.
rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
if rows:
    core_low = min(round(int(y) / scale) for x, y in rows)
    core_high = max(round(int(y) / scale) for x, y in rows) + round(3.78 / source.dbu)
else:
    core_low, core_high = die.bottom, die.top
edges = sorted({core_low, core_high} | {edge for box in macros for edge in (box.bottom, box.top) if core_low < edge < core_high})
port_band = None
for index, (low, high) in enumerate(zip(edges, edges[1:])):
    north_band = level == "mbf_top" and index == len(edges) - 2
    if not north_band and any(box.bottom < high and box.top > low for box in macros):
        continue
    if north_band:
        port_band = db.Box(die.left, low, die.right, high)
    cell.shapes(layer["port_band" if north_band else "band"]).insert(db.Box(die.left, low, die.right, high))

topmetal = source.find_layer("TopMetal1")
if topmetal is None:
    for index in source.layer_indexes():
        if source.get_info(index).name.startswith("TopMetal1"):
            topmetal = index
            break
if topmetal is not None:
    cell.shapes(layer["strap"]).insert(top.begin_shapes_rec(topmetal))

# PICTURE
# Layers listed later are drawn on top.
style = {
    "die": ("#000000", "#ffffff", 1),
    "band": ("#bf9000", "#fff2cc", 0),
    "port_band": ("#548235", "#a9d18e", 0),
    "cells": ("#8c8c8c", "#a6a6a6", 0),
    "partition": ("#1f3864", "#b4c7e7", 0),
    "sram": ("#c0504d", "#e6a09c", 0),
    "strap": ("#4a78d0", "#4a78d0", 0),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(image, False)
view.clear_layers()
for name, (frame, fill, hollow) in style.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layer).index(name) + 1}/0"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left * image.dbu, die.bottom * image.dbu, die.right * image.dbu, die.top * image.dbu).enlarged(10, 10))
width = 1600
height = max(300, round(width * die.height() / die.width()))
if height > 1600:
    width = round(width * 1600 / height)
    height = 1600
view.save_image(png_file, width, height)

# The port band is 20 um high and hardly shows in the whole die, so a
# second picture shows 300 um of it over the first channel.
if port_band is not None:
    channel = min(box.right for box in macros if box.top == port_band.bottom) * image.dbu
    corner = db.DBox(channel - 150.0, port_band.bottom * image.dbu - 60.0, channel + 150.0, die.top * image.dbu + 2.0)
    view.zoom_box(corner)
    view.save_image(png_file.replace(".png", "_port_band.png"), 1600, round(1600 * corner.height() / corner.width()))
