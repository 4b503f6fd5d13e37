"""Compares a block's abstract with the base's: outline and every pin.

    lef_pins.py BASE.lef OTHER.lef
        Prints PINS PASS and exits 0 when OTHER has the base's size, origin, OVERLAP outline and the same pins, each
        with the same direction, use, layers and shapes. Otherwise prints a PINS-ERROR line for each difference and
        exits 1. A file that can't be read, or holds no whole macro, is an error too.

    lef_pins.py move IN.lef PIN DX OUT.lef
        Writes a copy of IN.lef with every shape of PIN moved by DX um in x: the bad input of the check.
"""
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"PINS-ERROR: {message}")
    sys.exit(1)


def macro_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    found = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"{path} holds no whole macro")
    return found.group(1), found.group(2)


def shapes(body, path, where):
    """The (layer, kind, coordinates) of each shape in a PORT or OBS body, sorted."""
    result = []
    layer = None
    for statement in re.split(r";", body):
        words = statement.split()
        if not words or words[0] == "END" or words[0] == "PORT" and len(words) == 1:
            continue
        if words[0] == "PORT":
            words = words[1:]
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None or not all(re.fullmatch(NUMBER, word) for word in words[1:]):
                fail(f"{path}: {where}: unread shape '{' '.join(words)}'")
            result.append((layer, words[0], tuple(round(float(word), 3) for word in words[1:])))
        elif words[0] in ("CLASS", "WIDTH"):
            continue
        else:
            fail(f"{path}: {where}: unread statement '{' '.join(words)}'")
    return sorted(result)


def read(path):
    name, text = macro_text(path)
    block = {"name": name}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key} ([^;]*);", text, re.MULTILINE)
        block[key] = " ".join(found.group(1).split()) if found else None
    if block["SIZE"] is None:
        fail(f"{path}: macro {name} has no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        pin, body = found.group(1), found.group(2)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.MULTILINE)
        use = re.search(r"^\s*USE (\S+) ;", body, re.MULTILINE)
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
        if not ports:
            fail(f"{path}: pin {pin} has no PORT")
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shape for port in ports for shape in shapes(port, path, f"pin {pin}")),
        }
    if not pins:
        fail(f"{path}: macro {name} has no pins")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        fail(f"{path}: macro {name} has no OBS section")
    outline = [shape for shape in shapes(obstruction.group(1), path, "OBS") if shape[0] == "OVERLAP"]
    if not outline:
        fail(f"{path}: macro {name} has no OVERLAP outline")
    block["outline"] = outline
    block["pins"] = pins
    return block


def compare(base_path, other_path):
    base = read(base_path)
    other = read(other_path)
    errors = []
    for key in ("name", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "outline"):
        if base[key] != other[key]:
            errors.append(f"{key} is {other[key]} against the base's {base[key]}")
    for pin in sorted(set(base["pins"]) | set(other["pins"])):
        if pin not in other["pins"]:
            errors.append(f"{pin}: missing")
            continue
        if pin not in base["pins"]:
            errors.append(f"{pin}: not in the base")
            continue
        for key in ("direction", "use", "shapes"):
            if base["pins"][pin][key] != other["pins"][pin][key]:
                errors.append(f"{pin}: {key} {other['pins'][pin][key][:4]} against the base's "
                              f"{base['pins'][pin][key][:4]}")
    for error in errors:
        print(f"PINS-ERROR: {error}")
    if errors:
        print(f"PINS FAIL: {len(errors)} differences between {other_path} and {base_path}")
        sys.exit(1)
    count = sum(len(pin["shapes"]) for pin in base["pins"].values())
    print(f"PINS PASS: {other_path} has the outline ({base['SIZE']}, {len(base['outline'])} OVERLAP shape) and the "
          f"{len(base['pins'])} pins ({count} shapes) of {base_path}, each on the same layers and places")


def move(in_path, pin, dx, out_path):
    text = open(in_path).read()
    found = re.search(rf"^(\s*PIN {re.escape(pin)}\s*\n)(.*?)(^\s*END {re.escape(pin)}\s*$)", text,
                      re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"lef_pins: no pin {pin} in {in_path}")

    def shift(match):
        values = [float(value) for value in match.group(2).split()]
        values = [value + dx if index % 2 == 0 else value for index, value in enumerate(values)]
        return match.group(1) + " ".join(f"{value:g}" for value in values) + " ;"

    body, count = re.subn(rf"(RECT\s+)((?:{NUMBER}\s+){{3}}{NUMBER})\s*;", shift, found.group(2))
    if count == 0:
        sys.exit(f"lef_pins: pin {pin} has no RECT")
    with open(out_path, "w") as handle:
        handle.write(text[:found.start(2)] + body + text[found.end(2):])
    print(f"lef_pins: {count} shapes of {pin} moved by {dx:g} um into {out_path}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "move":
        move(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) == 3:
        compare(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
