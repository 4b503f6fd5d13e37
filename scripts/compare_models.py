"""Compares two sets of a block's timing views (Liberty, as the hand-off writes them) arc by arc.

    compare_models.py BASE_FOLDER OTHER_FOLDER [COUNT]
        For each mode (func, shift) and corner (slow, typ, fast), reads rast_MODE_CORNER.lib from both folders,
        pairs their timing arcs by pin, related pin and timing type, and prints for each pair of views the
        COUNT arcs (8 unless given) whose table values changed most, with both views' smallest and largest
        values. It also prints each view's clock-to-output range at that corner, so that a fast view which
        carries slow delays shows. It is a report: it ends with MODELS DONE and exits 0 when every view reads
        and both sides have the same arcs. It prints a MODELS-ERROR line and exits 1 on a missing or unreadable
        view, a view with no pin or no arc, an arc without values, or an arc that only one side has.

    compare_models.py drop IN.lib PIN OUT.lib
        Writes a copy of IN.lib without the timing groups of PIN: the bad input of the comparison.
"""
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"MODELS-ERROR: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")


def group_end(text, start):
    """The index just after the brace that closes the group whose body begins at start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            return None
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        index += 1
    return index


def pins(text, path):
    """(name, body start, body end) of each pin group."""
    result = []
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        end = group_end(text, found.end())
        if end is None:
            fail(f"{path}: pin {found.group(1)} is not closed")
        result.append((found.group(1), found.end(), end))
    return result


def arcs(path):
    text = read(path)
    found_pins = pins(text, path)
    if not found_pins:
        fail(f"{path} has no pin")
    result = {}
    for name, start, end in found_pins:
        body = text[start:end]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_end = group_end(body, timing.end())
            if timing_end is None:
                fail(f"{path}: a timing group of pin {name} is not closed")
            group = body[timing.end():timing_end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', group)
            key = (name, related.group(1).strip() if related else "-", kind.group(1).strip() if kind else "combinational")
            values = [float(number) for table in re.findall(r"values\s*\(([^;]*)\)\s*;", group)
                      for number in NUMBER.findall(table)]
            if not values:
                fail(f"{path}: arc {key} has no values")
            if key in result:
                # Two groups of one kind (for example with different conditions): keep the widest range
                low, high = result[key]
                values += [low, high]
            result[key] = (min(values), max(values))
    if not result:
        fail(f"{path} has no arc")
    return result


def drop(source, pin, target):
    text = read(source)
    found = [entry for entry in pins(text, source) if entry[0] == pin]
    if not found:
        fail(f"{source} has no pin {pin}")
    _, start, end = found[0]
    body = re.sub(r"\btiming\s*\(\s*\)\s*\{", "@TIMING@", text[start:end])
    parts = body.split("@TIMING@")
    kept = parts[0]
    for part in parts[1:]:
        close = group_end(part, 0)
        kept += part[close:]
    with open(target, "w") as file:
        file.write(text[:start] + kept + text[end:])


def compare(base, other, count):
    errors = 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"rast_{mode}_{corner}.lib"
            first = arcs(os.path.join(base, name))
            second = arcs(os.path.join(other, name))
            for key in sorted(set(first) ^ set(second)):
                side = base if key in first else other
                print(f"MODELS-ERROR: {name}: arc {key[1]} -> {key[0]} ({key[2]}) only in {side}")
                errors += 1
            shared = sorted(set(first) & set(second))
            changes = sorted(((max(abs(first[key][0] - second[key][0]), abs(first[key][1] - second[key][1])), key)
                              for key in shared), reverse=True)
            outputs = [key for key in shared if key[2] in ("rising_edge", "falling_edge")]
            print(f"{name}: {len(shared)} arcs in both, largest change {changes[0][0]:.4f} ns")
            for views, label in ((first, "base"), (second, "other")):
                if outputs:
                    low = min(views[key][0] for key in outputs)
                    high = max(views[key][1] for key in outputs)
                    print(f"  {label} clock-to-output over {len(outputs)} arcs: {low:.4f} to {high:.4f} ns")
            for change, key in changes[:count]:
                print(f"  {change:.4f}  {key[1]} -> {key[0]} ({key[2]}): {first[key][0]:.5f}..{first[key][1]:.5f}"
                      f" against {second[key][0]:.5f}..{second[key][1]:.5f}")
    if errors:
        sys.exit(1)
    print("MODELS DONE")


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "drop":
        drop(*arguments[1:])
    elif len(arguments) in (2, 3):
        compare(arguments[0], arguments[1], int(arguments[2]) if len(arguments) == 3 else 8)
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
