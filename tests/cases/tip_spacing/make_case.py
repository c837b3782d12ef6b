#!/usr/bin/env python3
# ============================================================================
# make_case.py  Layout with one M2 line end too near a side
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tip_spacing_case")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)

# Clean wires: M1 and M3 upright, M2 lines 36 nm apart and tips 40 nm apart
top.shapes(m1).insert(db.Box(0, 0, 18, 2000))
top.shapes(m1).insert(db.Box(36, 0, 54, 2000))
top.shapes(m3).insert(db.Box(0, 0, 18, 2000))
top.shapes(m2).insert(db.Box(0, 0, 1000, 18))
top.shapes(m2).insert(db.Box(1040, 0, 2000, 18))
top.shapes(m2).insert(db.Box(0, 36, 2000, 54))

# Faulty tip: an M2 line ending 20 nm from the side of an upright M2 bar
top.shapes(m2).insert(db.Box(0, 200, 1000, 218))
top.shapes(m2).insert(db.Box(1020, 100, 1038, 400))

layout.write(sys.argv[1])
