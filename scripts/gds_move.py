import sys

import pya

# ARGUMENTS
# Given by klayout -rd: gds (input), out (copy), cell (a master placed in the top cell) and dx in microns
names = ("gds", "out", "cell", "dx")
missing = [name for name in names if name not in globals()]
if missing:
    print("MOVE-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
master = layout.cell(cell)
if master is None:
    print("MOVE-ERROR: %s places no %s" % (gds, cell))
    sys.exit(1)

# MOVE
# The first placement of the master in the top cell moves sideways, the rest stay
for instance in top.each_inst():
    if instance.cell_index == master.cell_index():
        before = instance.dcplx_trans.disp
        instance.transform(pya.DTrans(float(dx), 0.0))
        break
else:
    print("MOVE-ERROR: %s places no %s in %s" % (gds, cell, top.name))
    sys.exit(1)

layout.write(out)
print("MOVE: %s at (%.2f, %.2f) moved by %s um into %s" % (cell, before.x, before.y, dx, out))
