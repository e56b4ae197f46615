# ==============================================================================
# tm2_close_lines.py - two wide TopMetal2 lines 3 um apart
# ==============================================================================

# Run as: klayout -b -r tests/cases/tm2_close_lines.py -rd gds=FILE
import klayout.db as db

gds = gds  # noqa: F821 (given by -rd)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
layer = layout.layer(134, 0)

# Two straps 6 um wide and 100 um long, 3 um apart
top.shapes(layer).insert(db.Box(0, 0, 6000, 100000))
top.shapes(layer).insert(db.Box(9000, 0, 15000, 100000))
layout.write(gds)
