# ==============================================================================
# tm2_spacing.py - TopMetal2 wide-line spacing of the kit's rule TM2.bR
# ==============================================================================

# Run as: klayout -b -r scripts/tm2_spacing.py -rd gds=FILE -rd report=FILE
# Lines wider than 5 um that run beside another TopMetal2 line for more than
# 50 um must keep 5 um of space, power straps and rings included.
import sys

import klayout.db as db

gds = gds  # noqa: F821 (given by -rd)
report = report  # noqa: F821

# Layer and limits
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
PARALLEL_UM = 50.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
layer = layout.find_layer(*TOPMETAL2)

lines = []
if layer is None:
    shapes = db.Region()
else:
    shapes = db.Region(top.begin_shapes_rec(layer)).merged()

# Wide parts survive an opening by half the width limit
half = int(round(WIDE_UM / 2.0 / dbu))
wide = shapes.sized(-half).sized(half) & shapes

# Space from wide parts to any TopMetal2 shape over a long parallel run
space = int(round(SPACE_UM / dbu))
projection = int(round(PARALLEL_UM / dbu))
close = wide.separation_check(shapes - wide, space, False, db.Region.Projection, None, projection, None)
close += wide.space_check(space, False, db.Region.Projection, None, projection, None)

lines.append("TopMetal2 shapes %d, wide parts %d, spacing markers %d" % (shapes.count(), wide.count(), close.count()))
for pair in close.each():
    first = pair.first.bbox()
    lines.append("TM2.bR marker at (%.2f, %.2f)" % (first.left * dbu, first.bottom * dbu))
status = "PASS" if close.count() == 0 else "FAIL"
lines.append("%s TM2.bR: %d markers" % (status, close.count()))

with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if status == "PASS" else 1)
