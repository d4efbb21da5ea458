import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)

view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.environ["LAYER_STYLE"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only the routing layers are drawn, since Metal1 rails and fill would
# cover the whole core.
routing = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in routing
    view.set_layer_properties(node, properties)
    node.next()

# The view's background stays black when drawn without a window, so a
# white box under every layer gives the picture its background.
box = layout.top_cell().dbbox()
background = layout.layer(255, 0)
layout.top_cell().shapes(background).insert(box)
properties = lay.LayerPropertiesNode()
properties.source = "255/0"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 0
view.insert_layer(view.begin_layers(), properties)
view.max_hier()
view.zoom_box(box.enlarged(5, 5))
width = 1200
height = max(300, round(width * box.height() / box.width()))
view.save_image(os.environ["PNG"], width, height)
