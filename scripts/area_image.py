"""Draws one area of a routed DEF (routing layers only) to a PNG.

    DEF=... LEFS="..." LAYER_MAP=... LAYER_STYLE=... PNG=... BOX="x1 y1 x2 y2" $PYTHON_EXE scripts/area_image.py
"""
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.environ["LAYER_STYLE"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
routing = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in routing
    view.set_layer_properties(node, properties)
    node.next()

x1, y1, x2, y2 = (float(value) for value in os.environ["BOX"].split())
box = db.DBox(x1, y1, x2, y2)
background = layout.layer(255, 0)
layout.top_cell().shapes(background).insert(box)
properties = lay.LayerPropertiesNode()
properties.source = "255/0"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 0
view.insert_layer(view.begin_layers(), properties)
view.max_hier()
view.zoom_box(box)
width = 1200
view.save_image(os.environ["PNG"], width, max(200, round(width * box.height() / box.width())))
