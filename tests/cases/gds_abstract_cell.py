#!/usr/bin/env python3
"""Writes a GDS that scripts/check_gds.py must reject: one placed cell
with metal only (as an abstract streamed from a LEF) and one empty cell.

Usage: gds_abstract_cell.py OUT_GDS
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mbf_partition")
drawn = layout.create_cell("sg13g2_buf_1")
abstract = layout.create_cell("RM_IHPSG13_2P_256x32_c2_bm_bist")
empty = layout.create_cell("sg13g2_inv_1")
activ = layout.layer(1, 0)
metal1 = layout.layer(8, 0)
drawn.shapes(activ).insert(db.Box(0, 0, 1920, 3780))
drawn.shapes(metal1).insert(db.Box(0, 0, 1920, 440))
abstract.shapes(metal1).insert(db.Box(0, 0, 702830, 136970))
for cell, x in ((drawn, 0), (abstract, 10000), (empty, 800000)):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
layout.write(sys.argv[1])
