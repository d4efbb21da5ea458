import os
import klayout.db as db

def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top_name = os.environ["TOP"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
layout_files = [os.path.abspath(path) for path in os.environ["LAYOUTS"].split()]

# ROUTED LEVEL
# Paths are absolute, since the reader counts relative LEF paths from the
# DEF's own folder.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The LEF abstracts are emptied and then filled from the layouts, which
# the reader merges into cells of the same name. Via cells keep the
# geometry that the DEF gives them.
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)
for path in layout_files:
    layout.read(path)

# Some SRAM leaf cells are empty in the kit's own GDS. Only a cell whose
# abstract found no layout is a fault.
empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"stream: no layout for {len(empty)} cells, first {empty[:5]}")
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(gds_file)
print(f"stream: {gds_file}, {result.cells()} cells")
