import re
import sys
import xml.etree.ElementTree as ElementTree

# The stricter deck's cumulative metal rules, which a run that judged the design must have defined
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
REQUIRED = ["Ant.b_" + layer for layer in LAYERS] + ["Ant.d_Via1", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print("ANTENNA-ERROR: " + message)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: antenna_report.py REPORT.lyrdb")
path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("%s can't be read: %s" % (path, error))

categories = root.find("categories")
items = root.find("items")
if root.tag != "report-database" or categories is None or items is None:
    fail("%s has no categories or items section" % path)
defined = {category.findtext("name") for category in categories}
missing = [name for name in REQUIRED if name not in defined]
if missing:
    fail("%s defines no %s" % (path, " ".join(missing)))

# MARKERS
counts = {}
worst = {}
for item in items:
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    for value in item.iter("value"):
        text = value.text or ""
        ratio = re.fullmatch(r"\[#\w+\] float: (\S+)", text)
        if ratio:
            worst[category] = max(worst.get(category, 0.0), float(ratio.group(1)))
        elif not text.startswith(("polygon:", "box:", "edge:", "edge-pair:")):
            fail("%s: unread value %r" % (path, text[:80]))

for category in sorted(counts):
    print("ANTENNA: %-16s %4d markers, ratio up to %.1f" % (category, counts[category], worst.get(category, 0.0)))
total = sum(counts.values())
if total:
    print("ANTENNA FAIL: %d markers in %d rules (%s)" % (total, len(counts), path))
    sys.exit(1)
print("ANTENNA PASS: 0 markers in %d rules (%s)" % (len(defined), path))
