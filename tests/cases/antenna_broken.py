#!/usr/bin/env python3
"""Usage: antenna_broken.py OUT_GDS"""
import os
import sys

import klayout.db as db

kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

kit = db.Layout()
kit.read(kit_gds)

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_broken")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))

via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
via3 = layout.layer(49, 0)
metal4 = layout.layer(50, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


def via_stack(x, y, layers):
    for cut in layers:
        box(cut, x, y, x + 0.19, y + 0.19)


def plate(x, y, size):
    box(metal2, x, y, x + size, y + size)
    box(metal3, x, y, x + size, y + size)
    via_stack(x + 1.0, y + 1.0, [via2])


# INVERTER 0: INPUT ON A PLATE, NO DIODE ANYWHERE
# The pin A of sg13g2_inv_1 is Metal1 from (0.31, 1.52) to (0.625, 1.85),
# and Y from (0.855, 0.61) to (1.085, 3.175).
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
via_stack(0.37, 1.59, [via1])
plate(0.37, 1.59, 50.0)

# INVERTER 1: INPUT PLATE JOINED TO A DRIVER ON METAL4 ONLY
# The drains of inverter 0 reach this net only through Metal4. The kit's
# deck then holds it to the limit for protected gates (20,000), which its
# ratio of about 3,700 meets, and the stricter deck must flag it.
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(100.0, 0.0)))
via_stack(100.37, 1.59, [via1])
plate(100.37, 1.59, 30.0)
via_stack(100.6, 2.1, [via3])

# Metal4 from Y of inverter 0
via_stack(0.875, 0.65, [via1, via2, via3])
box(metal2, 0.855, 0.63, 1.085, 0.86)
box(metal3, 0.855, 0.63, 1.085, 0.86)
box(metal4, 0.855, 0.63, 100.9, 0.86)
box(metal4, 100.5, 0.63, 100.9, 2.5)

layout.write(sys.argv[1])
