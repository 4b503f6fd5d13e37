import os
import sys

import pya

# ARGUMENTS
# Given by klayout -rd: gds, layers (.lyp) and png
names = ("gds", "layers", "png")
missing = [name for name in names if name not in globals()]
if missing:
    print("IMAGE-ERROR: missing arguments " + " ".join(missing))
    sys.exit(1)

# PICTURE
# Metal and via layers only, every level of the hierarchy, at a size that keeps the file small
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 800, 800)

size = os.path.getsize(png)
if size > 300 * 1024:
    print("IMAGE-ERROR: %s is %d bytes, over 300 KB" % (png, size))
    sys.exit(1)
print("IMAGE: wrote %s, %d bytes" % (png, size))
