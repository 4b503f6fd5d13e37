import os
import sys

import pya

# ARGUMENTS
# Given by klayout -rd: table (scripts/spare_map.tcl of the base), map (scripts/spare_report.tcl) and png
names = ("table", "map", "png")
missing = [name for name in names if name not in globals()]
if missing:
    print("IMAGE-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)

# OUTLINE, MACROS AND SPARES
outline = []
macros = []
groups = {}
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "outline":
        values = [float(value) for value in fields[1:]]
        outline = list(zip(values[0::2], values[1::2]))
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[2:6]])
    elif fields[0] == "cell":
        groups.setdefault(fields[1], (float(fields[4]), float(fields[5])))

used = []
for line in open(map):
    if line.startswith("#"):
        continue
    group, cell, master, x, y, use, pins = line.rstrip("\n").split("\t")
    if use != "free":
        used.append((use, float(x), float(y)))
if not outline or not macros or not groups:
    print("IMAGE-ERROR: %s gives no outline, macro or spare group" % table)
    sys.exit(1)

# DRAWING
# Groups are drawn as small squares, and each used cell as a large one in the colour of its change
view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.01
top = layout.create_cell("spares")
colours = {"outline": 0x404040, "macro": 0xb0b0b0, "group": 0x3060c0}
changes = sorted({use for use, x, y in used})
palette = [0xe02020, 0x20a020, 0xe08000, 0x8020c0]
for index, change in enumerate(changes):
    colours[change] = palette[index % len(palette)]
layers = {}
for number, (name, colour) in enumerate(colours.items()):
    layers[name] = layout.layer(number, 0, name)
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), node)

top.shapes(layers["outline"]).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in outline]))
for x0, y0, x1, y1 in macros:
    top.shapes(layers["macro"]).insert(pya.DBox(x0, y0, x1, y1))
for x, y in groups.values():
    top.shapes(layers["group"]).insert(pya.DBox(x - 6, y - 6, x + 6, y + 6))
for use, x, y in used:
    top.shapes(layers[use]).insert(pya.DBox(x - 25, y - 25, x + 25, y + 25))

view.select_cell(top.cell_index(), 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 600, 600)

size = os.path.getsize(png)
if size > 100 * 1024:
    print("IMAGE-ERROR: %s is %d bytes, over 100 KB" % (png, size))
    sys.exit(1)
print("IMAGE: wrote %s, %d used cells of %s, %d bytes" % (png, len(used), " ".join(changes) or "no change", size))
