import os
import sys

import pya as db

# ARGUMENTS
# Given by klayout -rd: def_file, gds_file, tech (.lyt), lefs and cells (lists separated by blanks)
names = ("def_file", "gds_file", "tech", "lefs", "cells")
arguments = {name: globals()[name] for name in names if name in globals()}
missing = [name for name in names if name not in arguments]
if missing:
    print("GDS-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)

# DEF WITH ITS LEFS
# The LEF files and the layer map are named with their full paths, since the technology file's own paths count from
# the DEF's folder and a DEF read elsewhere would lose its vias with only a warning
technology = db.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(arguments["tech"]), lefdef.map_file)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(arguments["def_file"], options)
top = layout.top_cells()
top_names = [cell.name for cell in top if not cell.name.startswith("VIA_")]
if len(top_names) != 1:
    print("GDS-ERROR: the DEF gives top cells " + " ".join(top_names))
    sys.exit(1)
design = layout.cell(top_names[0])

# CELL LAYOUTS
# The abstracts that the DEF reader made from the LEFs are emptied, and the cells' own layouts are read into them
placed = {layout.cell(index).name for index in design.each_child_cell()}
for index in design.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        cell.clear()
for cell_file in arguments["cells"].split():
    layout.read(cell_file)

# Every placed cell but the vias must now have a layout
empty = sorted(name for name in placed if not name.startswith("VIA_") and layout.cell(name).is_empty())
if empty:
    print("GDS-ERROR: no layout for " + " ".join(empty))
    sys.exit(1)

# Only the design and what it places are written
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design.name).copy_tree(design)
output.write(arguments["gds_file"])
print("GDS: wrote %s, %d cells under %s" % (arguments["gds_file"], len(placed), design.name))
