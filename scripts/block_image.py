"""Small picture of a level from its merged GDS, with every hardened block's contents drawn."""
import sys
import klayout.db as db
import klayout.lay as lay

gds, layer_style, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_style)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# ROUTING LAYERS ONLY
# Metal2 to TopMetal1 show the routing; Metal1 rails and the cells' own
# shapes would cover the whole core.
routing = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in routing
    view.set_layer_properties(node, properties)
    node.next()

# WHITE BACKGROUND
# The view's background stays black without a window, so a white box goes
# under every layer.
box = top.dbbox()
background = layout.layer(255, 0)
top.shapes(background).insert(box)
properties = lay.LayerPropertiesNode()
properties.source = "255/0"
properties.fill_color = 0xFFFFFF
properties.frame_color = 0xFFFFFF
properties.dither_pattern = 0
view.insert_layer(view.begin_layers(), properties)

view.max_hier()
view.zoom_box(box.enlarged(5, 5))
height = max(200, round(width * box.height() / box.width()))
view.save_image(png, width, height)
