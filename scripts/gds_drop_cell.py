import sys

import pya

# ARGUMENTS
# Given by klayout -rd: gds (input), out (copy) and cell (a master placed in the top cell)
names = ("gds", "out", "cell")
missing = [name for name in names if name not in globals()]
if missing:
    print("DROP-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
master = layout.cell(cell)
if master is None:
    print("DROP-ERROR: %s places no %s" % (gds, cell))
    sys.exit(1)

# DROP
# Every placement of the master in the top cell goes, its shapes stay in the library
dropped = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not dropped:
    print("DROP-ERROR: %s places no %s in %s" % (gds, cell, top.name))
    sys.exit(1)
for instance in dropped:
    instance.delete()

layout.write(out)
print("DROP: %d placements of %s taken out of %s into %s" % (len(dropped), cell, top.name, out))
