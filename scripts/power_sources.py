"""Writes the feed points of the block's supplies for the sign-off drop analysis.

The chip's TopMetal2 straps run east-west over the block at a fixed pitch and drop a via stack
wherever they cross one of the block's TopMetal1 straps of the same net. Each such crossing is a
feed point. The output is a TOML fragment that signoff/rast.toml includes.
"""
import re
import sys


def stripes(def_path):
    found = {}
    net = None
    in_section = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_section:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                continue
            shape = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", line)
            if shape and net:
                x, y1, y2 = (int(value) for value in shape.group(2, 3, 4))
                found.setdefault(net, []).append((x, min(y1, y2), max(y1, y2)))
    return found


def main():
    def_path, pitch_um, offset_um, out_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    found = stripes(def_path)
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        if not found.get(net):
            sys.exit(f"power_sources: no TopMetal1 stripe of {net} in {def_path}")
        points = []
        for x, y1, y2 in sorted(found[net]):
            y = offset_um
            while y * units <= y2:
                if y * units >= y1:
                    points.append(f'["TopMetal1", {x / units:.3f}, {y:.3f}]')
                y += pitch_um
        if not points:
            sys.exit(f"power_sources: no crossing on {net}")
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"power_sources: {net} {len(points)} feed points")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
