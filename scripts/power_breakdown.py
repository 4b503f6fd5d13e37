#!/usr/bin/env python3
import argparse
import bisect
import collections
import itertools
import json
import math
import os
import re
import statistics
import sys
import textwrap

sys.setrecursionlimit(20000)


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LIBERTY
def liberty_library(path):
    text = re.sub(r"\\\s*\n", " ", re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S))
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    # A group is (name, arguments, simple and complex attributes, child groups)
    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name, mark = tokens[position], tokens[position + 1]
            if mark == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
            elif mark == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append((name, arguments) + group_body())
                    if tokens[position] != "}":
                        raise InputError(f"{path}: group {name} ({' '.join(arguments)}) is not closed")
                    position += 1
                else:
                    attributes.setdefault(name, arguments)
            else:
                raise InputError(f"{path}: cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    try:
        _, top = group_body()
    except (IndexError, ValueError):
        raise InputError(f"{path}: Liberty ends inside a group or statement")
    if position != len(tokens) or len(top) != 1 or top[0][0] != "library":
        raise InputError(f"{path}: not one Liberty library")
    return top[0]


def table_energy(table, slew):
    values = [float(v) for v in ",".join(table[2]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    if "index_1" not in table[2]:
        raise InputError("power table without its own index_1")
    index = [float(v) for v in table[2]["index_1"][0].split(",")]
    i = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    return values[i - 1] + (values[i] - values[i - 1]) * (slew - index[i - 1]) / (index[i] - index[i - 1])


def read_cells(paths, clock_slew):
    cells = {}
    for path in paths:
        _, _, attributes, children = liberty_library(path)
        # Energy is in the voltage unit times the capacitance unit, which must come to pJ
        picojoule = attributes.get("voltage_unit") == "1V" and attributes.get("capacitive_load_unit") == ["1", "pf"]
        for kind, arguments, cell_attributes, groups in children:
            if kind != "cell":
                continue
            cell = {"pins": {}, "clock_energy": [], "gate": "clock_gating_integrated_cell" in cell_attributes,
                    "sequential": any(g[0] in ("ff", "latch", "statetable", "ff_bank") for g in groups)}
            function = {}
            for pin_kind, pin_names, pin_attributes, pin_groups in groups:
                if pin_kind not in ("pin", "bus"):
                    continue
                pin = pin_names[0]
                cell["pins"][pin] = pin_attributes.get("direction", "")
                function[pin] = re.sub(r"\((\w+)\)", r"\1", pin_attributes.get("function", "").replace(" ", ""))
                for flag, role in (("clock_gate_enable_pin", "enable"), ("clock_gate_clock_pin", "gate_clock")):
                    if pin_attributes.get(flag) == "true":
                        cell[role] = pin
                if pin_attributes.get("clock") == "true" and cell["sequential"] and not cell["gate"]:
                    if not picojoule:
                        raise InputError(f"{path}: units other than 1V and 1pF")
                    cell["clock"] = pin
                    for power in (g for g in pin_groups if g[0] == "internal_power"):
                        tables = [g for g in power[3] if g[0] in ("rise_power", "fall_power")]
                        energy = sum(table_energy(t, clock_slew) for t in tables) / len(tables)
                        cell["clock_energy"].append((power[2].get("when"), energy))
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            outputs = [p for p, d in cell["pins"].items() if d == "output"]
            output = function[outputs[0]] if len(outputs) == 1 and len(inputs) == 1 else None
            cell["buffer"] = output == inputs[0] if output else False
            cell["inverter"] = output in ("!" + inputs[0], inputs[0] + "'") if output else False
            cells[arguments[0]] = cell
    return cells


CONDITIONS = {}


def when_probability(when, duty):
    # Pins are taken as independent, each high with the probability that its duty gives
    if when not in CONDITIONS:
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
        expression = re.sub(r"[*&]", " and ", re.sub(r"[+|]", " or ", when.replace("!", " not ")))
        if re.search(r"[^\w\s()]", expression) or set(names) & {"not", "and", "or"}:
            raise InputError(f"cannot read the condition '{when}'")
        code = compile(expression, "when", "eval")
        CONDITIONS[when] = [list(zip(names, values)) for values in itertools.product((False, True), repeat=len(names))
                            if eval(code, {"__builtins__": {}}, dict(zip(names, values)))]
    return sum(math.prod(duty(n) if high else 1.0 - duty(n) for n, high in state) for state in CONDITIONS[when])


# SIGN-OFF RUN
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: missing or unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(v) for v in fields[2:]] if len(fields) == 6 else []
        except ValueError:
            values = []
        readable = values and all(map(math.isfinite, values))
        if not readable or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'set "::so::activity\(((?:[^)\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
    lines = read_text(path).splitlines()
    activity, number = {}, 0
    while number < len(lines) and (match := setting.match(lines[number])):
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            break
        if not (rate >= 0 and 0 <= duty <= 1):
            break
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        number += 1
    # The settings end with the one loop that applies them, and nothing else
    rest = lines[number:]
    if rest and (not rest[0].startswith("foreach ") or rest[-1] != "}" or "::so::activity($name)" not in "".join(rest)
                 or sum(l.count("{") - l.count("}") for l in rest) != 0):
        raise InputError(f"{path}:{number + 1}: cannot read '{lines[number][:80]}'")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# NETLIST
def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    identifier = r"\\\S+|[A-Za-z_][\w$]*"
    instances, ports = {}, set()
    for statement in (s.strip() for s in text.split(";")):
        declaration = re.fullmatch(r"(module|wire|input|output|inout)\s+(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        instance = re.fullmatch(rf"(\w+)\s+({identifier})\s*\((.*)\)", statement, re.S)
        if statement in ("", "endmodule") or declaration and declaration.group(1) in ("module", "wire"):
            continue
        if declaration:
            names = re.findall(identifier, declaration.group(4))
            bits = range(int(declaration.group(3)), int(declaration.group(2)) + 1) if declaration.group(2) else [None]
            ports.update(n if b is None else f"{n}[{b}]" for n in names for b in bits)
        elif instance and instance.group(1) in cells:
            # Each pin is .PIN(NET), .PIN({NET, NET}) or .PIN(), and nothing else may be left over
            connection = r"\.(\w+)\s*\(([^()]*)\)"
            net = rf"({identifier})(\[\d+\])?"
            pins = {pin: nets for pin, nets in re.findall(connection, instance.group(3))}
            if re.sub(rf"{connection}|[\s,]", "", instance.group(3)) or any(
                    re.sub(rf"{net}|[{{}},\s]", "", nets) for nets in pins.values()):
                raise InputError(f"{path}: cannot read the pins of {instance.group(2)}")
            pins = {pin: [n.lstrip("\\") + b for n, b in re.findall(net, nets)] for pin, nets in pins.items()}
            instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
        else:
            cell = instance.group(1) if instance else ""
            raise InputError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'"
                             + (f" (cell {cell} is in no Liberty file given)" if cell else ""))
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports


# CLASSES
# Name prefixes of the flow's own cells, each with its row. Synthesized logic is named _12345_.
REPAIR = [("rebuffer", "rebuffer*"), ("split", "split*"), ("wire", "wire*"), ("max_", "max_*"),
          ("fanout", "fanout*"), ("load_slew", "load_slew*"), ("input", "input*"), ("output", "output*"),
          ("scan_out", "scan_out*_buffer"), ("reset_acq_", "reset tree (reset_acq_*, reset_disp_*)"),
          ("reset_disp_", "reset tree (reset_acq_*, reset_disp_*)")]
TREE = ("clkbuf", "clkload", "sram_clock_buffer_")
FILL = r"sg13g2_(fill|decap)_"
TOP_LEVEL = "top level (tree, repair, ports)"
ORDER = ["SRAM macros (RM_*)/", "Clock network/tree buffers", "Clock network/tree inverters",
         "Clock network/clock gates", "Clock network/register clock pins (estimate)", "Register data (estimate)/",
         "Combinational logic/", "Hold cells (hold*)/"] + sorted({f"Repair buffers/{r}" for _, r in REPAIR}) + [
         "Spares/spare flops", "Spares/spare gates", "Spares/spare ties", "Fill and decap/", "Tie cells/",
         "Antenna diodes/"]


def classify(name, cell_name, cell):
    top = "." not in name
    if "spare_" in name:
        return "Spares/spare " + ("flops" if cell["sequential"] else "ties" if "_tie" in cell_name else "gates")
    if cell_name.startswith("RM_"):
        return "SRAM macros (RM_*)/"
    for pattern, key in ((FILL, "Fill and decap/"), (r"sg13g2_antenna", "Antenna diodes/"),
                         (r"sg13g2_tie", "Tie cells/"), (r"sg13g2_s?lgcp", "Clock network/clock gates")):
        if re.match(pattern, cell_name):
            return key
    buffer = cell["buffer"] or cell["inverter"]
    if top and name.startswith(TREE) and buffer:
        return "Clock network/tree " + ("buffers" if cell["buffer"] else "inverters")
    if top and name.startswith("hold"):
        return "Hold cells (hold*)/"
    for prefix, row in REPAIR:
        if top and name.startswith(prefix) and buffer:
            return f"Repair buffers/{row}"
    if cell["sequential"] and not cell["gate"] and not top:
        return "Registers"
    if not cell["sequential"] and (not top or re.fullmatch(r"_\d+_", name)):
        return "Combinational logic/"
    raise InputError(f"instance {name} ({cell_name}) fits no class")


def clock_source(net, drivers, instances, cells, ports):
    # Back through buffers and inverters to a clock gate, a port or the first other cell
    for _ in range(100):
        if net in ports:
            return "port", net
        if net not in drivers:
            return "undriven net", net
        driver = drivers[net]
        cell = cells[instances[driver][0]]
        if cell["gate"]:
            return "gate", driver
        if not (cell["buffer"] or cell["inverter"]):
            return "cell", f"{driver} ({instances[driver][0]})"
        net = instances[driver][1][next(p for p, d in cell["pins"].items() if d == "input")][0]
    raise InputError(f"clock net {net} is over 100 buffers from its source")


def table(header, rows, widths, align=""):
    align = align or "<" + ">" * (len(widths) - 1)
    lines = ["".join(f"{str(c):{a}{w}}" for c, w, a in zip(header, widths, align)).rstrip(), "-" * sum(widths)]
    return lines + ["".join(f"{str(c):{a}{w}}" for c, w, a in zip(row, widths, align)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by class and by unit")
    parser.add_argument("signoff_run")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock-slew", type=float, default=0.05, help="ns")
    parser.add_argument("--max-gap", type=float, default=2.0, help="percent")
    options = parser.parse_args()

    rows = read_instances(os.path.join(options.signoff_run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(options.signoff_run, "activity", "activity.tcl"))
    report_json = os.path.join(options.signoff_run, "report.json")
    try:
        power_mw = float(json.loads(read_text(report_json))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report_json}: no figures.power_mw ({error})")
    cells = read_cells(options.liberty, options.clock_slew)
    instances, ports = read_netlist(options.netlist, cells)
    errors = []

    # Every netlist instance must have its row, and only fill may be missing from the netlist
    missing = [n for n in instances if n not in rows]
    if missing:
        errors.append(f"{len(missing)} of {len(instances)} netlist instances have no row in instances.tsv "
                      f"(first {missing[0]})")
    for name, (cell_name, _) in rows.items():
        if cell_name not in cells:
            raise InputError(f"cell {cell_name} of {name} is in no Liberty file given")
        if name not in instances and not re.match(FILL, cell_name) or instances.get(name, (cell_name,))[0] != cell_name:
            raise InputError(f"{name} ({cell_name}) of instances.tsv does not match the netlist")
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if cells[cell_name]["pins"].get(pin) == "output":
                    drivers[net] = name
                else:
                    loads[net].append(name)

    def pin_activity(instance, pin):
        if f"{instance}.{pin}" not in activity:
            raise InputError(f"no activity for {instance}.{pin}")
        return activity[f"{instance}.{pin}"]

    # CLASSES AND REGISTER CLOCK PINS
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    prefixes = collections.defaultdict(lambda: [0, set()])
    classes, clock_part, quiet, capped, uncovered_sum = {}, {}, [], [], 0.0
    for name, (cell_name, values) in rows.items():
        cell = cells[cell_name]
        key = classes[name] = classify(name, cell_name, cell)
        prefix = "unit " + re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) if "." in name else \
            re.match(r"\D*", name).group() + "*"
        prefixes[prefix][0] += 1
        prefixes[prefix][1].add(key.rstrip("/").replace("/", " / "))
        parts = {key: values}
        if key == "Registers":
            rate = pin_activity(name, cell["clock"])[0]
            weights = [when_probability(w, lambda p: pin_activity(name, p)[1]) if w else None
                       for w, _ in cell["clock_energy"]]
            energy = sum(e * (1.0 if p is None else p) for p, (_, e) in zip(weights, cell["clock_energy"]))
            uncovered = max(0.0, 1.0 - sum(p for p in weights if p is not None))
            uncovered_sum += rate * 1e-12 * sum(e * (uncovered if p is None else p)
                                                for p, (_, e) in zip(weights, cell["clock_energy"]))
            estimate = rate * energy * 1e-12
            clock_part[name] = min(estimate, values[0])
            if estimate > values[0]:
                capped.append(estimate / values[0] if values[0] > 0 else float("inf"))
            if values[0] > 0 and all(pin_activity(name, p)[0] < 1e-3 * rate for p, d in cell["pins"].items()
                                     if p != cell["clock"] and f"{name}.{p}" in activity):
                quiet.append(estimate / values[0])
            clock_values = [clock_part[name], 0.0, 0.0, clock_part[name]]
            parts = {"Clock network/register clock pins (estimate)": clock_values,
                     "Register data (estimate)/": [v - c for v, c in zip(values, clock_values)]}
        for part, part_values in parts.items():
            sums[part][0] += 1
            sums[part][1:] = [s + v for s, v in zip(sums[part][1:], part_values)]

    # UNITS
    # Synthesized logic carries no hierarchy, so it goes to the unit that most of its loads are in, looked up
    # through other top-level logic and buffers
    placed = {}

    def logic_unit(name):
        if name not in placed:
            placed[name] = None
            cell_name, pins = instances[name]
            votes = collections.Counter()
            for load in (l for p, d in cells[cell_name]["pins"].items() if d == "output"
                         for n in pins.get(p, []) for l in loads[n]):
                if "." in load:
                    votes[load.split(".")[0]] += 1
                elif not cells[instances[load][0]]["sequential"] and classes.get(load, "").startswith(
                        ("Combinational", "Repair", "Hold")) and logic_unit(load):
                    votes[logic_unit(load)] += 1
            placed[name] = votes.most_common(1)[0][0] if votes else None
        return placed[name]

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, (cell_name, values) in rows.items():
        key = classes[name]
        unit = name.split(".")[0] if "." in name else logic_unit(name) if re.fullmatch(r"_\d+_", name) else None
        entry = units[unit or TOP_LEVEL]
        entry[0] += 0 if key.startswith("Fill") else 1
        entry[1] += 1 if unit and "." not in name else 0
        entry[2] += values[3]
        entry[3] += values[3] if key.startswith("Clock network") else clock_part.get(name, 0.0)
        entry[4] += values[3] if key.startswith("SRAM") else 0.0

    # REGISTER CLOCK PINS BEHIND CLOCK GATES
    port_rates = {p: activity[p][0] for p in ports if p in activity}
    sources = collections.defaultdict(list)
    for name in clock_part:
        cell_name, pins = instances[name]
        sources[clock_source(pins[cells[cell_name]["clock"]][0], drivers, instances, cells, ports)].append(name)
    gates = []
    for (kind, source), flops in sources.items():
        if kind == "gate":
            cell = cells[instances[source][0]]
            root = clock_source(instances[source][1][cell["gate_clock"]][0], drivers, instances, cells, ports)[1]
            enable_rate, enable_duty = pin_activity(source, cell["enable"])
            flop_rate = statistics.mean(pin_activity(f, cells[instances[f][0]]["clock"])[0] for f in flops)
            gates.append((source, len(flops), enable_duty, enable_rate, flop_rate, root,
                          flop_rate / port_rates[root] if root in port_rates else float("nan"),
                          sum(clock_part[f] for f in flops)))
        elif kind != "port":
            errors.append(f"{len(flops)} register clock pins are driven from {kind} {source}")

    # REPORT
    def mw(value):
        return f"{value * 1e3:.4f}"

    unplaced = set(sums) - set(ORDER)
    if unplaced:
        raise InputError(f"rows without a place in the report: {sorted(unplaced)}")
    absent = sorted({r for p, r in REPAIR if f"Repair buffers/{r}" not in sums})
    shown = [k for k in ORDER if k in sums or not k.startswith("Repair")]
    total = sum(sums[k][4] for k in shown)
    out = [f"Power of {options.signoff_run}, typical corner, workload activity",
           f"Netlist {options.netlist}: {len(instances)} instances. instances.tsv: {len(rows)} rows, "
           f"{len(rows) - len(instances) + len(missing)} of them fill, which the netlist leaves out.", ""]
    class_rows, csv = [], ["table,class,row,count,internal_mw,switching_mw,leakage_mw,total_mw,clock_mw"]
    for key in shown:
        group, row = key.split("/")
        members = [sums[k] for k in shown if k.startswith(group + "/")]
        if row and key == next(k for k in shown if k.startswith(group + "/")):
            subtotal = [sum(m[i] for m in members) for i in range(5)]
            class_rows.append([group, subtotal[0]] + [mw(v) for v in subtotal[1:]] +
                              [f"{100 * subtotal[4] / total:.1f}"])
        count, *values = sums[key]
        class_rows.append([f"  {row}" if row else group, count] + [mw(v) for v in values] +
                          [f"{100 * values[3] / total:.1f}"])
        csv.append(f'class,"{group}","{row}",{count},' + ",".join(mw(v) for v in values) + ",")
    class_rows.append(["Total of rows (instances)", len(rows)] +
                      [mw(sum(sums[k][i] for k in shown)) for i in (1, 2, 3, 4)] + ["100.0"])
    out += table(["Class", "Count", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                 class_rows, [46, 8, 13, 14, 12, 11, 9])
    method = (f"Register clock pins and register data are estimates, since the tool gives power per instance only. "
              f"A flop's clock pin takes the energy of its internal_power groups at a {options.clock_slew} ns slew "
              f"(rise and fall averaged), each group weighted by the probability of its condition from the pins' "
              f"duties, taken as independent, and the group without a condition at full weight, as the tool does. "
              f"That energy times the clock pin's toggle rate is capped at the flop's internal power ({len(capped)} "
              f"flops capped, by up to {100 * (max(capped, default=1) - 1):.2f} %), and the rest of the flop's power "
              f"is register data. With the group without a condition taken only for the states that no condition "
              f"covers, the register clock pins would take {mw(uncovered_sum)} mW.")
    if quiet:
        method += (f" On the {len(quiet)} flops whose other pins toggle under 1/1000 as often as their clock, the "
                   f"estimate is {100 * statistics.median(quiet):.1f} % of the internal power (median, "
                   f"{100 * min(quiet):.1f} to {100 * max(quiet):.1f} %).")
    out += [""] + textwrap.wrap(method, 116)
    out += ["", "Name prefixes"] + table(["Prefix", "Count", "", "Rows"], [[p, c, "", ", ".join(sorted(g))] for
                                           p, (c, g) in sorted(prefixes.items())], [24, 10, 3, 60], "<><<")
    out.append(f"Repair rows without instances: {', '.join(absent) if absent else 'none'}")

    out += ["", "Power by unit (first level of the hierarchy). Clock is the clock gates and register clock pins "
            "(estimate), and at the top level the tree."]
    unit_rows = []
    for unit, (count, by_loads, power, clock, macros) in sorted(units.items(), key=lambda u: -u[1][2]):
        unit_rows.append([unit, count, by_loads, mw(power), mw(clock), f"{100 * clock / power:.1f}" if power else "-",
                          mw(macros), mw(power - clock - macros)])
        csv.append(f'unit,"{unit}","",{count},,,,{mw(power)},{mw(clock)}')
    out += table(["Unit", "Cells", "By loads", "Total mW", "Clock mW", "Clock %", "SRAM mW", "Other mW"],
                 unit_rows, [34, 8, 10, 11, 11, 9, 11, 11])
    out.append("By loads: synthesized cells (named _N_) counted in the unit that most of their loads belong to. "
               "Fill is not counted in Cells.")

    gated = sum(g[1] for g in gates)
    gated_mw = sum(g[7] for g in gates)
    out += ["", "Register clock pins behind clock gates",
            f"{gated} of {len(clock_part)} register clock pins ({100 * gated / len(clock_part):.1f} %) are behind "
            f"{len(gates)} clock gates, with {mw(gated_mw)} mW of clock pin power (estimate). "
            f"{sum(len(f) for (k, _), f in sources.items() if k == 'port')} are clocked from the tree alone, "
            f"with {mw(sum(clock_part.values()) - gated_mw)} mW.",
            f"{sum(1 for n in clock_part if pin_activity(n, cells[instances[n][0]]['clock'])[0] == 0)} register "
            f"clock pins never toggled in the workload, behind {sum(1 for g in gates if g[4] == 0)} gates.",
            "Ungated clock rates: " + ", ".join(f"{p} {r:.4g}/s" for p, r in sorted(port_rates.items())
                                                 if p.startswith("clk")), ""]
    bins = [(0, 0.01), (0.01, 0.05), (0.05, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 1.0001)]
    out += table(["Enable (GATE) duty", "Gates", "Flops"],
                 [[f"{100 * low:g} to {min(100 * high, 100):.0f} %", sum(1 for g in gates if low <= g[2] < high),
                   sum(g[1] for g in gates if low <= g[2] < high)] for low, high in bins], [20, 8, 8])
    out += ["", "Ten busiest gates, by the toggle rate of their register clock pins"]
    out += table(["Gate", "Flops", "GATE duty", "GATE /s", "CLK pins /s", "Of clock %", "Clock"],
                 [[g[0], g[1], f"{g[2]:.4f}", f"{g[3]:.4g}", f"{g[4]:.4g}", f"{100 * g[6]:.1f}", g[5]]
                  for g in sorted(gates, key=lambda g: -g[4])[:10]], [58, 7, 11, 11, 13, 12, 10])

    gap = 100 * abs(total * 1e3 - power_mw) / power_mw
    out += ["", f"Total of rows {mw(total)} mW, report.json power_mw {power_mw:.4f} mW, gap {gap:.3f} %"]
    if gap > options.max_gap:
        errors.append(f"total of rows {mw(total)} mW is {gap:.2f} % from power_mw {power_mw:.4f} mW, over the "
                      f"{options.max_gap} % allowed")
    out += [f"POWER-ERROR: {e}" for e in errors] or [f"POWER-BREAKDOWN: total {mw(total)} mW, command's power_mw "
                                                      f"{power_mw:.4f} mW, gap {gap:.3f} %"]
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "power_breakdown.txt"), "w") as report:
        report.write("\n".join(out) + "\n")
    with open(os.path.join(options.out, "power_breakdown.csv"), "w") as table_file:
        table_file.write("\n".join(csv) + "\n")
    print("\n".join(out))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"POWER-ERROR: {error}")
        sys.exit(1)
