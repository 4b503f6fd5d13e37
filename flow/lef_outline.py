"""Gives the block's abstract its L outline.

The abstract writer knows only the bounding box, so it blocks the cut-away northeast quarter on
every layer. That quarter belongs to the chip, and the pins on the notch's edges open into it.
Here the obstructions that cover exactly that quarter are removed, and an OVERLAP polygon of the L
is added, so that the chip's placer and router see the real outline.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if not size:
        sys.exit(f"lef_outline: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    half_x, half_y = width / 2, height / 2
    notch = re.compile(
        rf"^\s*RECT\s+{half_x:g}\s+{half_y:g}\s+{width:g}\s+{height:g}\s*;\s*\n", re.MULTILINE)
    text, removed = notch.subn("", text)
    empty_layer = re.compile(r"^\s*LAYER \S+ ;\s*\n(?=\s*(LAYER|END)\b)", re.MULTILINE)
    text = empty_layer.sub("", text)
    if "LAYER OVERLAP" not in text:
        outline = (f"    LAYER OVERLAP ;\n     POLYGON 0 0 {width:g} 0 {width:g} {half_y:g} {half_x:g} {half_y:g} "
                   f"{half_x:g} {height:g} 0 {height:g} ;\n")
        text, count = re.subn(r"^(\s*OBS\s*\n)", lambda match: match.group(1) + outline, text, count=1,
                              flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"lef_outline: no OBS section in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"lef_outline: removed {removed} notch obstructions, outline {width:g} x {height:g} with the northeast quarter cut")


if __name__ == "__main__":
    main()
