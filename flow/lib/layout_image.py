import os
import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
png_file = os.environ["PNG"]
lef_files = os.environ["LEFS"].split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("show-properties", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "TopMetal1", "0/0"))
    layer.dither_pattern = 1
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
