#!/usr/bin/env python3
# =============================================================================
# view_empty_cell.py : writes a top GDS whose SRAM cell is empty
# =============================================================================
"""Write a small GDS with a drawn partition and an empty macro cell."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("cube_router")
link = layout.create_cell("cube_link")
memory = layout.create_cell("fakeram_256x128")
link.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 40000, 20000))
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 200000, 100000))
top.insert(db.CellInstArray(link.cell_index(), db.Trans(db.Point(0, 80000))))
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Point(0, 0))))
layout.write(sys.argv[1])
