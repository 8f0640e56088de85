# ==============================================================================
# make_bad.py
# Writes a GDS that breaks the TopMetal2 check
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("atl")
layer = layout.layer(134, 0)

# Two 6 um lines, 100 um long, 3 um apart
top.shapes(layer).insert(db.Box(0, 0, 6000, 100000))
top.shapes(layer).insert(db.Box(9000, 0, 15000, 100000))
layout.write(sys.argv[1])
