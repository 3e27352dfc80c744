#!/usr/bin/env python3
import json
import math
import os
import re
import sys
from collections import defaultdict

SUM_TOLERANCE = 0.001  # of the report's power_mw
FREE_ROWS = 20  # costliest free-running registers listed
UNIT_ORDER = ["u_lane", "u_config", "u_capture", "u_sort16", "u_sort4", "u_exchange", "u_merge",
              "u_window_chain", "u_decide", "u_result_chain"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|max_cap|fanout|wire|split|clone)\d+$")
REBUILT = re.compile(r"^remap\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_(up|dn)\d+_(input|output))$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_root_delay)")
ROOT_DELAY = re.compile(r"^clock_root_delay")
HOP_INPUT = re.compile(r"^(up_in_|dn_in_|nbr_[ns]_in_)")
STAGE = re.compile(r"^u_window_chain/g_stage\[\d+\]\.u_stage/")
SPARE = re.compile(r"^spare_g\d+_")

# Window stage registers by the half that writes them, with their clock gates.
STAGE_PARTS = [
    ("stream registers", re.compile(r"^(stream_out_|stream_gate\.)")),
    ("first-half registers", re.compile(r"^(held_|first_gate\.)")),
    ("second-half registers", re.compile(r"^(entry_out_|second_gate\.)")),
]

CLASS_ORDER = ["flops behind a clock gate", "free-running flops", "clock tree inverters and buffers",
               "root delay cells", "clock gates", "hold buffers on input paths", "other hold buffers",
               "other repair buffers", "logic rebuilt by repair", "port buffers", "logic",
               "spare cells", "fill, decap and taps"]


class InputError(Exception):
    pass


# INPUTS
def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in power):
                raise InputError(f"{path}:{number}: power out of range in {line.strip()!r}")
            # The tool writes single-precision sums, good to about 1e-7.
            if abs(sum(power[:3]) - power[3]) > 1e-5 * power[3] + 1e-18:
                raise InputError(f"{path}:{number}: total is not the sum of its parts in {line.strip()!r}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in power])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    if figures.get("macro_power_mw"):
        raise InputError(f"{path}: {figures['macro_power_mw']:.3f} mW of macros, which have no instance rows")
    return figures


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + NAME + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    body = text.split(";", 1)
    if len(body) != 2 or "endmodule" not in body[1]:
        raise InputError(f"{path}: no module")

    inputs = {}
    instances = {}
    for statement in body[1].rsplit("endmodule", 1)[0].split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind != "input":
                continue
            for name in names.split(","):
                name = plain(name.strip())
                if msb is None:
                    inputs[name] = name
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        inputs[f"{name}[{bit}]"] = name
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f"{path}: cannot parse {' '.join(statement.split())[:120]!r}")
        cell, name, connections = instance.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net}
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return inputs, instances


# CONNECTIVITY
def connect(instances):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


def sequential(cell):
    return bool(FLOP.match(cell) or CLOCK_GATE.match(cell))


def trace_clocks(inputs, instances, drivers):
    """Source of every flop's clock, and the tree cells on the way."""
    tree = set()
    memo = {}

    def source(net, sink):
        path = []
        while net not in memo:
            path.append(net)
            if net in inputs:
                memo[net] = ("port", net)
                break
            driver = drivers.get(net)
            if driver is None:
                raise InputError(f"clock net {net} of {sink} has no driver")
            cell, pins = instances[driver]
            if CLOCK_GATE.match(cell):
                memo[net] = ("gate", driver)
                break
            if not BUFFER.match(cell) or "A" not in pins:
                raise InputError(f"clock of {sink} passes {driver} ({cell}), neither buffer, inverter nor gate")
            tree.add(driver)
            net = pins["A"]
        for visited in path:
            memo[visited] = memo[net]
        return memo[net]

    sources = {}
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) or CLOCK_GATE.match(cell):
            if "CLK" not in pins:
                raise InputError(f"{name} ({cell}) has no clock")
            sources[name] = source(pins["CLK"], name)
    return sources, tree


def input_paths(inputs, instances, drivers, sinks, clock_nets):
    """Cells between each input bus and its first flops."""
    # Backward from every register input, to keep only paths that end at a register.
    ending = set()
    stack = [net for cell, pins in instances.values() if sequential(cell)
             for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
    seen = set(stack)
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver in ending or sequential(instances[driver][0]):
            continue
        ending.add(driver)
        for pin, net in instances[driver][1].items():
            if pin not in OUTPUT_PINS and net not in seen:
                seen.add(net)
                stack.append(net)

    buses = defaultdict(list)
    for net, bus in inputs.items():
        if net not in clock_nets:
            buses[bus].append(net)
    reached = {}
    for bus, nets in buses.items():
        cells = set()
        stack = list(nets)
        seen = set(stack)
        while stack:
            for name, pin in sinks.get(stack.pop(), []):
                cell, pins = instances[name]
                if name in cells or sequential(cell):
                    continue
                cells.add(name)
                for out_pin, net in pins.items():
                    if out_pin in OUTPUT_PINS and net not in seen:
                        seen.add(net)
                        stack.append(net)
        reached[bus] = cells & ending
    return reached


# CLASSIFICATION
def leaf_of(name):
    return name.rsplit("/", 1)[-1]


def cell_class(name, cell, sources, tree, padding):
    leaf = leaf_of(name)
    if SPARE.match(name):
        return "spare cells"
    if PHYSICAL.match(cell):
        return "fill, decap and taps"
    if FLOP.match(cell):
        return "flops behind a clock gate" if sources[name][0] == "gate" else "free-running flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in tree or CLOCK_TREE_NAME.match(leaf):
        return "root delay cells" if ROOT_DELAY.match(leaf) else "clock tree inverters and buffers"
    if HOLD.match(leaf):
        return "hold buffers on input paths" if name in padding else "other hold buffers"
    if REPAIR_BUFFER.match(leaf):
        return "other repair buffers"
    if REBUILT.match(leaf):
        return "logic rebuilt by repair"
    if PORT_BUFFER.match(leaf) and "/" not in name:
        return "port buffers"
    return "logic"


def unit_of(name, kind):
    """Row of the unit table, and the window stage part if any."""
    if kind in ("clock tree inverters and buffers", "root delay cells"):
        return "clock tree", None
    if kind in ("hold buffers on input paths", "other hold buffers"):
        return "hold buffers", None
    if kind in ("other repair buffers", "logic rebuilt by repair"):
        return "other repair cells", None
    if kind == "port buffers":
        return "port buffers", None
    if kind in ("fill, decap and taps", "spare cells"):
        return kind, None
    if "/" not in name or not name.startswith("u_"):
        return "tile level logic", None
    unit = name.split("/", 1)[0]
    if unit != "u_window_chain":
        return unit, None
    stage = STAGE.match(name)
    if not stage:
        return unit, "outside the stages"
    local = name[stage.end():]
    if kind in ("flops behind a clock gate", "free-running flops", "clock gates"):
        for part, pattern in STAGE_PARTS:
            if pattern.match(local):
                return unit, part
        return unit, "other stage registers"
    return unit, "stage logic"


def register_of(name):
    """Register name without bit, stage and copy indices."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# BREAKDOWN
def sum_check(rows, figures):
    totals = [sum(power[i] for cell, power in rows.values()) for i in range(4)]
    for key, value in [("power_mw", totals[3]), ("internal_power_mw", totals[0]),
                       ("switching_power_mw", totals[1]), ("leakage_power_mw", totals[2])]:
        reported = figures[key]
        if abs(value - reported) > SUM_TOLERANCE * figures["power_mw"]:
            raise InputError(f"the rows add up to {value:.4f} mW of {key[:-3]}, the report gives {reported:.4f} mW "
                             f"({100 * (value - reported) / figures['power_mw']:+.2f}% of power_mw, at most "
                             f"{100 * SUM_TOLERANCE:.1f}%)")
    return totals[3]


def zero():
    return {"cells": 0, "flops": 0, "free": 0, "power": [0.0, 0.0, 0.0, 0.0]}


def add(row, cell, power, kind=None):
    row["cells"] += 1
    row["flops"] += 1 if FLOP.match(cell) else 0
    row["free"] += 1 if kind == "free-running flops" else 0
    row["power"] = [a + b for a, b in zip(row["power"], power)]


def breakdown(folder):
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    figures = read_report(os.path.join(folder, "report.json"))
    table_total = sum_check(rows, figures)
    inputs, instances = read_netlist(os.path.join(folder, "layout", "final.v"))

    missing = [name for name, (cell, power) in rows.items()
               if name not in instances and not (PHYSICAL.match(cell) and power[3] == 0.0)]
    if missing:
        raise InputError(f"{len(missing)} of the power table's instances are missing from the netlist, "
                         f"such as {missing[0]}")
    unlisted = [name for name in instances if name not in rows]
    if unlisted:
        raise InputError(f"{len(unlisted)} of the netlist's instances have no power row, such as {unlisted[0]}")
    changed = [name for name in instances if instances[name][0] != rows[name][0]]
    if changed:
        raise InputError(f"{len(changed)} of the netlist's instances have another cell in the power table, "
                         f"such as {changed[0]}")

    # Spare cells are tied off and clocked by nothing; they are left out of
    # the tracing and get a class of their own.
    logic = {name: entry for name, entry in instances.items() if not SPARE.match(name)}
    drivers, sinks = connect(logic)
    sources, tree = trace_clocks(inputs, logic, drivers)
    clock_nets = {pins["CLK"] for cell, pins in logic.values() if "CLK" in pins}
    for name in tree:
        clock_nets.update(logic[name][1].values())
    reached = input_paths(inputs, logic, drivers, sinks, clock_nets)
    padding = set().union(*reached.values()) if reached else set()

    units = defaultdict(zero)
    parts = defaultdict(zero)
    classes = defaultdict(zero)
    free = defaultdict(zero)
    holds = defaultdict(zero)
    for name, (cell, power) in rows.items():
        kind = cell_class(name, cell, sources, tree, padding)
        add(classes[kind], cell, power)
        unit, part = unit_of(name, kind)
        add(units[unit], cell, power, kind)
        if part:
            add(parts[part], cell, power, kind)
            if part != "outside the stages":
                add(parts["all stages"], cell, power, kind)
        if kind == "free-running flops":
            add(free[register_of(name)], cell, power)
    # A buffer that pads several inputs counts once in each group row.
    groups = defaultdict(set)
    for bus, cells in reached.items():
        for name in cells:
            if HOLD.match(leaf_of(name)):
                add(holds[bus], rows[name][0], rows[name][1])
                groups["hop inputs" if HOP_INPUT.match(bus) else "other inputs"].add(name)
    groups["all inputs"] = groups["hop inputs"] | groups["other inputs"]
    hold_groups = {}
    for group, names in groups.items():
        hold_groups[group] = zero()
        for name in names:
            add(hold_groups[group], rows[name][0], rows[name][1])

    totals = [sum(row["power"][i] for row in units.values()) for i in range(4)]
    for rows_by in (classes, units):
        added = sum(row["power"][3] for row in rows_by.values())
        if abs(added - table_total) > 1e-9 * table_total:
            raise InputError(f"the tables lose power: {added:.6f} mW against {table_total:.6f} mW in the rows")

    own = {
        "clock": classes["clock tree inverters and buffers"]["power"][3] + classes["root delay cells"]["power"][3]
        + classes["clock gates"]["power"][3],
        "sequential": classes["flops behind a clock gate"]["power"][3] + classes["free-running flops"]["power"][3],
    }
    own["combinational"] = totals[3] - own["clock"] - own["sequential"]
    return {"units": units, "parts": parts, "classes": classes, "free": free, "holds": holds,
            "hold_groups": hold_groups, "figures": figures, "totals": totals, "own": own}


# TABLES
def table(header, body, left=1):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, format_row(header, widths, left), rule]
    lines += [format_row(row, widths, left) for row in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def format_row(row, widths, left):
    cells = [str(value).ljust(width) if i < left else str(value).rjust(width)
             for i, (value, width) in enumerate(zip(row, widths))]
    return "  ".join(cells).rstrip()


def mw(value):
    return f"{value:.3f}"


def ordered_units(units):
    named = [unit for unit in UNIT_ORDER if unit in units]
    others = sorted(unit for unit in units if unit.startswith("u_") and unit not in UNIT_ORDER)
    tail = [unit for unit in ("tile level logic", "clock tree", "hold buffers", "other repair cells",
                              "port buffers", "spare cells", "fill, decap and taps") if unit in units]
    return named + others + tail


def part_order(parts):
    order = ["all stages"] + [part for part, pattern in STAGE_PARTS] + ["other stage registers", "stage logic",
                                                                        "outside the stages"]
    return [part for part in order if part in parts]


def unit_table(result):
    total = result["totals"][3]
    body = []
    for unit in ordered_units(result["units"]):
        rows = [(unit, result["units"][unit])]
        if unit == "u_window_chain":
            rows += [(f"u_window_chain: {part}", result["parts"][part]) for part in part_order(result["parts"])]
        for label, row in rows:
            power = row["power"]
            body.append([label, row["cells"], row["flops"], row["free"], mw(power[0]), mw(power[1]), mw(power[2]),
                         mw(power[3]), f"{100 * power[3] / total:.1f}"])
    counts = [sum(row[key] for row in result["units"].values()) for key in ("cells", "flops", "free")]
    body.append(["total"] + counts + [mw(value) for value in result["totals"]] + ["100.0"])
    return table(["Unit", "Cells", "Flops", "Free-running", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                 body)


def class_table(result):
    total = result["totals"][3]
    body = []
    for kind in [kind for kind in CLASS_ORDER if kind in result["classes"]]:
        row = result["classes"][kind]
        power = row["power"]
        each = f"{1e3 * power[3] / row['cells']:.3f}" if row["cells"] and power[3] else "-"
        body.append([kind, row["cells"], mw(power[0]), mw(power[1]), mw(power[2]), mw(power[3]),
                     f"{100 * power[3] / total:.1f}", each])
    cells = sum(row["cells"] for row in result["classes"].values())
    body.append(["total", cells] + [mw(value) for value in result["totals"]] + ["100.0", "-"])
    return table(["Cell class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)", "uW each"], body)


def component_table(result):
    figures = result["figures"]
    own = result["own"]
    body = []
    for label, key, value in [("internal", "internal_power_mw", result["totals"][0]),
                              ("switching", "switching_power_mw", result["totals"][1]),
                              ("leakage", "leakage_power_mw", result["totals"][2]),
                              ("clock", "clock_power_mw", own["clock"]),
                              ("sequential", "sequential_power_mw", own["sequential"]),
                              ("combinational", "combinational_power_mw", own["combinational"]),
                              ("total", "power_mw", result["totals"][3])]:
        body.append([label, mw(figures[key]), f"{100 * figures[key] / figures['power_mw']:.1f}", mw(value),
                     f"{value - figures[key]:+.3f}"])
    return table(["Component", "Report", "Share (%)", "Instances", "Difference"], body)


def free_table(result):
    rows = sorted(result["free"].items(), key=lambda item: -item[1]["power"][3])
    rest = zero()
    for register, row in rows[FREE_ROWS:]:
        rest["cells"] += row["cells"]
        rest["power"][3] += row["power"][3]
    every = result["classes"]["free-running flops"]
    rows = rows[:FREE_ROWS] + [(f"{len(rows) - FREE_ROWS} other registers", rest), ("total", every)]
    body = [[register, row["cells"], mw(row["power"][3]), f"{1e3 * row['power'][3] / row['cells']:.3f}"]
            for register, row in rows if row["cells"]]
    return table(["Free-running register", "Flops", "Total", "uW each"], body)


def hold_table(result):
    rows = sorted(result["holds"].items(), key=lambda item: -item[1]["cells"])
    body = [[bus, row["cells"], mw(row["power"][3]), f"{1e3 * row['power'][3] / row['cells']:.3f}"]
            for bus, row in rows if row["cells"]]
    for group in ("hop inputs", "other inputs", "all inputs"):
        row = result["hold_groups"][group]
        body.append([group, row["cells"], mw(row["power"][3]),
                     f"{1e3 * row['power'][3] / row['cells']:.3f}" if row["cells"] else "-"])
    return table(["Input", "Hold buffers", "Total", "uW each"], body)


def change_table(title, labels, before, after):
    body = []
    for label in labels:
        old = before.get(label, zero())
        new = after.get(label, zero())
        difference = new["power"][3] - old["power"][3]
        relative = f"{100 * difference / old['power'][3]:+.1f}" if old["power"][3] else "-"
        body.append([label, old["cells"], new["cells"], mw(old["power"][3]), mw(new["power"][3]),
                     f"{difference:+.3f}", relative])
    return table([title, "Cells before", "Cells after", "Before", "After", "Change", "Change (%)"], body)


def comparison(before, after):
    def unit_rows(result):
        rows = dict(result["units"])
        rows.update({f"u_window_chain: {part}": row for part, row in result["parts"].items()})
        labels = []
        for unit in ordered_units(result["units"]):
            labels.append(unit)
            if unit == "u_window_chain":
                labels += [f"u_window_chain: {part}" for part in part_order(result["parts"])]
        return labels, rows

    before_labels, before_rows = unit_rows(before)
    after_labels, after_rows = unit_rows(after)
    total_before = {"cells": sum(row["cells"] for row in before["units"].values()), "power": before["totals"]}
    total_after = {"cells": sum(row["cells"] for row in after["units"].values()), "power": after["totals"]}
    before_rows["total"] = total_before
    after_rows["total"] = total_after
    text = "Change by unit (mW):\n\n"
    labels = before_labels + [label for label in after_labels if label not in before_labels]
    text += change_table("Unit", labels + ["total"], before_rows, after_rows)
    classes_before = dict(before["classes"], total=total_before)
    classes_after = dict(after["classes"], total=total_after)
    labels = [kind for kind in CLASS_ORDER if kind in before["classes"] or kind in after["classes"]]
    text += "\nChange by cell class (mW):\n\n"
    text += change_table("Cell class", labels + ["total"], classes_before, classes_after)

    body = []
    for label in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "power"):
        key = label if label == "power" else f"{label}_power"
        old = before["figures"][f"{key}_mw"]
        new = after["figures"][f"{key}_mw"]
        relative = f"{100 * (new - old) / old:+.1f}" if old else "-"
        body.append(["total" if label == "power" else label, mw(old), mw(new), f"{new - old:+.3f}", relative])
    text += "\nChange by component, as the reports give it (mW):\n\n"
    text += table(["Component", "Before", "After", "Change", "Change (%)"], body)
    return text


def report(result):
    text = "Power by unit (mW):\n\n" + unit_table(result)
    text += "\nPower by cell class (mW):\n\n" + class_table(result)
    text += "\nPower by component (mW), as the report gives it and as the instances add up:\n\n"
    text += component_table(result)
    text += "\nFree-running flops by register (mW):\n\n" + free_table(result)
    text += "\nHold buffers between an input and its first flops, by input (mW):\n\n" + hold_table(result)
    return text


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: power_breakdown.py RUN_FOLDER [EARLIER_RUN_FOLDER]", file=sys.stderr)
        return 1
    results = []
    for folder in sys.argv[1:]:
        try:
            results.append(breakdown(folder))
        except InputError as error:
            print(f"POWER BREAKDOWN FAIL: {folder}: {error}", file=sys.stderr)
            return 1
    print(report(results[0]), end="")
    if len(results) == 2:
        print()
        print(comparison(results[1], results[0]), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
