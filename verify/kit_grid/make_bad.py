"""Writes a small GDS on which check_kit_grid.py must fail: a cell named
like the kit's SRAM cells with a Metal1 pin box 1 nm off the grid (not
judged), and a cell of its own with another (judged).

usage: make_bad.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
pin = layout.layer(8, 2)
top = layout.create_cell("bad_top")
kit = layout.create_cell("RM_IHPSG13_1P_BAD")
kit.shapes(pin).insert(db.Box(1, 0, 601, 600))
own = layout.create_cell("own_cell")
own.shapes(pin).insert(db.Box(0, 0, 602, 600))
top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Point(10000, 0))))
top.insert(db.CellInstArray(own.cell_index(), db.Trans(db.Point(20000, 0))))
layout.write(sys.argv[1])
