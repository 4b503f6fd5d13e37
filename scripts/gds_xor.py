import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

# ARGUMENTS
# Given by klayout -rd: base and revision (GDS files), tech (.lyt) and threads
names = ("base", "revision", "tech", "threads")
missing = [name for name in names if name not in globals()]
if missing:
    print("XOR-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)


def fail(message):
    print("XOR-ERROR: " + message)
    sys.exit(1)


# KIT LAYERS
# The stream map lists the router's layers in stack order from Metal1 up, beside its text and outline entries. The
# layer properties list the process layers from the substrate up, so the front end is every entry ahead of Metal1.
technology = pya.Technology()
technology.load(tech)
kit_folder = os.path.dirname(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
map_file = os.path.join(kit_folder, lefdef.map_file)
properties_file = os.path.join(kit_folder, technology.layer_properties_file)

stack = []
for line in open(map_file):
    fields = line.split()
    if len(fields) == 4 and fields[2].isdigit() and fields[0] not in ("NAME", "COMP", "DIEAREA"):
        if (fields[0], int(fields[2])) not in stack:
            stack.append((fields[0], int(fields[2])))
if not stack or stack[0][0] != "Metal1":
    fail("%s does not start its stack at Metal1" % map_file)
stack_numbers = {number for name, number in stack}
metal1 = stack[0][1]

layer_names = {}
front_end = {}
below_metal1 = True
for entry in ElementTree.parse(properties_file).iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    number, datatype = (int(part) for part in source.split("@")[0].split("/"))
    layer_names[(number, datatype)] = name
    below_metal1 = below_metal1 and number != metal1
    if below_metal1:
        front_end.setdefault(number, name.split(".")[0])
if not front_end:
    fail("%s lists no layer ahead of Metal1" % properties_file)
print("XOR: not compared, the kit's layers from Metal1 up: " + " ".join(
    "%s %d" % (name, number) for name, number in stack))
print("XOR: front end of the kit: " + ", ".join("%s %d" % (name, number) for number, name in front_end.items()))

# LAYOUTS
layouts = []
for path in (base, revision):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    layouts.append(layout)
base_layout, revision_layout = layouts
if base_layout.top_cell().name != revision_layout.top_cell().name or base_layout.dbu != revision_layout.dbu:
    fail("top cells %s and %s, units %g and %g" % (base_layout.top_cell().name, revision_layout.top_cell().name,
                                                   base_layout.dbu, revision_layout.dbu))
print("XOR: base %s, revision %s, top cell %s" % (base, revision, base_layout.top_cell().name))

# COMPARED LAYERS
# Every layer of either layout that is not Metal1 or above: the front end, and markers and labels such as the cell
# boundaries
present = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))
compared = sorted(pair for pair in present if pair[0] not in stack_numbers)
compared_front = [pair for pair in compared if pair[0] in front_end]
if not compared_front:
    fail("no front-end layer in either layout")

# XOR
# Both layouts go into one hierarchical store, so that cells placed alike cancel without flattening. Texts are
# compared as small squares at their origins.
store = pya.DeepShapeStore()
store.threads = int(threads)


def shapes(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return pya.Region(), pya.Region(), 0
    top = layout.top_cell()
    polygons = pya.Region(top.begin_shapes_rec(index), store)
    texts = pya.Texts(top.begin_shapes_rec(index), store)
    return polygons, texts.polygons(1), texts.count()


differing = []
for pair in compared:
    base_polygons, base_texts, text_count = shapes(base_layout, pair)
    revision_polygons, revision_texts, _ = shapes(revision_layout, pair)
    polygon_difference = (base_polygons ^ revision_polygons).count()
    text_difference = (base_texts ^ revision_texts).count()
    name = layer_names.get(pair, "%d/%d" % pair)
    kind = "front end" if pair in compared_front else "other"
    print("XOR: %-20s %3d/%-2d %-9s %10d polygons %9d texts, %d and %d differ" % (
        name, pair[0], pair[1], kind, base_polygons.count(), text_count, polygon_difference, text_difference))
    if polygon_difference or text_difference:
        differing.append("%s %d/%d: %d polygons and %d texts differ" % ((name,) + pair + (polygon_difference,
                                                                                        text_difference)))

for line in differing:
    print("XOR-FAIL: " + line)
if differing:
    print("XOR: DIFFERS on %d of the %d layers below Metal1" % (len(differing), len(compared)))
    sys.exit(1)
print("XOR: CLEAN below Metal1 on %d front-end layers (%s) and %d other layers" % (
    len(compared_front), " ".join(layer_names.get(pair, "%d/%d" % pair) for pair in compared_front),
    len(compared) - len(compared_front)))
