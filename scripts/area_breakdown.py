#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

import power_breakdown as power
from vt_mix import THRESHOLDS, TILE_UTILIZATION_MAX

NM2_PER_UM2 = 1e6
CORE_TOLERANCE = 0.05  # um2 between --core-area and the rows
SPARE = re.compile(r"^spare_g\d+_[a-z][a-z0-9]*$")
PHYSICAL_CLASSES = {"CORE WELLTAP": "well taps", "CORE SPACER": "fill and decap"}
NOT_COUNTED = "fill and decap"

CLASS_ORDER = [kind for kind in power.CLASS_ORDER if kind not in ("fill, decap and taps", "spare cells")] + \
    ["spare cells", "well taps", "fill and decap"]
HOLD_GROUPS = ["hop inputs", "other inputs", "other paths"]

# Columns of the hierarchy table, each a set of cell classes.
HIERARCHY_COLUMNS = [
    ("Flops", {"flops behind a clock gate", "free-running flops"}),
    ("Clock gates", {"clock gates"}),
    ("Logic", {"logic", "logic rebuilt by repair"}),
    ("Hold buffers", {"hold buffers on input paths", "other hold buffers"}),
    ("Repair buffers", {"other repair buffers"}),
    ("Other cells", {"clock tree inverters and buffers", "root delay cells", "port buffers", "spare cells"}),
]

InputError = power.InputError


# LIBRARY
def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise InputError(f"{where}: {text!r} is not a number")
    if not value.is_finite() or value <= 0 or value != value.to_integral_value():
        raise InputError(f"{where}: {text!r} is not a positive size on the 1 nm grid")
    return int(value)


def read_lefs(paths):
    """Class and size in nm of every macro and site."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        found = 0
        name = None
        with handle:
            for number, line in enumerate(handle, start=1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if name is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    table = macros if words[0] == "MACRO" else sites
                    entry = {"class": None, "size": None}
                elif name is not None and words == ["END", name]:
                    known = table.get(name)
                    if known is not None and known != entry:
                        raise InputError(f"{path}:{number}: {name} differs from an earlier LEF")
                    table[name] = entry
                    if table is macros:
                        found += 1
                    name = None
                elif name is not None and words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(words[1:])
                elif name is not None and words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    entry["size"] = (nanometres(words[1], f"{path}:{number}"), nanometres(words[3], f"{path}:{number}"))
        if name is not None:
            raise InputError(f"{path}: {name} has no END")
        if not found:
            raise InputError(f"{path}: no MACRO")
    return macros, sites


def cell_area(macros, cell, where):
    size = macros.get(cell, {}).get("size")
    if size is None:
        reason = "no SIZE" if cell in macros else "no MACRO"
        raise InputError(f"{where}: cell {cell} has {reason} in the LEFs")
    return size[0] * size[1]


# LAYOUT
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Rows as (site, sites) and every component's cell."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = []
    components = {}
    declared = None
    section = None
    statement = []
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "ROW":
                    try:
                        across = int(words[words.index("DO") + 1]) if "DO" in words else 1
                        down = int(words[words.index("BY") + 1]) if "DO" in words else 1
                    except (ValueError, IndexError):
                        raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    rows.append((words[2], across * down))
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    declared = int(words[1])
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}:{number}: unfinished component {' '.join(statement)[:120]!r}")
                section = None
                break
            statement += words
            if statement[-1] != ";":
                continue
            if len(statement) < 4 or statement[0] != "-":
                raise InputError(f"{path}:{number}: cannot parse {' '.join(statement)[:120]!r}")
            name = unescape(statement[1])
            if name in components:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            components[name] = statement[2]
            statement = []
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS")
    if section is not None:
        raise InputError(f"{path}: COMPONENTS has no END, the file is cut short")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    if not rows:
        raise InputError(f"{path}: no ROW")
    return rows, components


def core_area(rows, sites, path):
    total = 0
    for site, count in rows:
        size = sites.get(site, {}).get("size")
        if size is None:
            raise InputError(f"{path}: row site {site} has no SIZE in the LEFs")
        total += count * size[0] * size[1]
    return total


# CLASSIFICATION
def hierarchy_of(name):
    return name.split("/", 1)[0] if "/" in name and name.startswith("u_") else "tile level"


def spare_cells(instances):
    """Spare cells by name, after a check that no logic shares their nets."""
    spare = set()
    for name in instances:
        if name.startswith("spare_"):
            if not SPARE.match(name):
                raise InputError(f"{name} is named as a spare cell but not as spare_g<NN>_<kind>")
            spare.add(name)
    # A spare cell that an ECO wired into the logic is no longer spare,
    # and its name alone cannot say what it became.
    users = defaultdict(set)
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            users[net].add(name)
    for name in sorted(spare):
        for pin, net in instances[name][1].items():
            others = sorted(users[net] - spare)
            if others:
                raise InputError(f"spare cell {name} shares net {net} (pin {pin}) with {others[0]}, which is not a "
                                 f"spare cell")
    return spare


def classify(inputs, instances, macros):
    """Cell class and hold buffer group of every netlist instance."""
    spare = spare_cells(instances)
    graph = {name: entry for name, entry in instances.items() if name not in spare}
    drivers, sinks = power.connect(graph)
    sources, tree = power.trace_clocks(inputs, graph, drivers)
    clock_nets = {pins["CLK"] for cell, pins in graph.values() if "CLK" in pins}
    for name in tree:
        clock_nets.update(graph[name][1].values())
    reached = power.input_paths(inputs, graph, drivers, sinks, clock_nets)
    padding = set().union(*reached.values())
    hop = set().union(*[cells for bus, cells in reached.items() if power.HOP_INPUT.match(bus)])

    kinds = {}
    groups = {}
    for name, (cell, pins) in instances.items():
        lef_class = macros.get(cell, {}).get("class")
        if name in spare:
            kinds[name] = "spare cells"
            continue
        kind = power.cell_class(name, cell, sources, tree, padding)
        if kind == "fill, decap and taps" or lef_class in PHYSICAL_CLASSES:
            if lef_class not in PHYSICAL_CLASSES or not power.PHYSICAL.match(cell):
                raise InputError(f"{name} ({cell}): the cell name and its LEF class ({lef_class}) disagree on "
                                 f"whether it is a fill, decap or tap cell")
            kind = PHYSICAL_CLASSES[lef_class]
        elif kind in ("hold buffers on input paths", "other hold buffers"):
            if not power.BUFFER.match(cell):
                raise InputError(f"{name} is named as a hold buffer but is a {cell}")
            groups[name] = "hop inputs" if name in hop else "other inputs" if name in padding else "other paths"
        kinds[name] = kind
    return kinds, groups


def unit_of(name, kind):
    if kind in ("spare cells", "well taps", "fill and decap"):
        return kind, None
    return power.unit_of(name, kind)


# BREAKDOWN
def zero():
    return {"cells": 0, "area": 0}


def add(row, area):
    row["cells"] += 1
    row["area"] += area


def breakdown(netlist_path, def_path, lef_paths, core_given):
    macros, sites = read_lefs(lef_paths)
    inputs, instances = power.read_netlist(netlist_path)
    rows, components = read_def(def_path)

    missing = [name for name in instances if name not in components]
    if missing:
        raise InputError(f"{len(missing)} of the netlist's instances are missing from {def_path}, such as {missing[0]}")
    changed = [name for name, (cell, pins) in instances.items() if components[name] != cell]
    if changed:
        first = changed[0]
        raise InputError(f"{len(changed)} of the netlist's instances have another cell in {def_path}, such as "
                         f"{first} ({instances[first][0]} against {components[first]})")
    for name, cell in components.items():
        if name in instances:
            continue
        if cell not in macros:
            raise InputError(f"{def_path}: component {name} is a {cell}, which has no MACRO in the LEFs")
        if macros[cell]["class"] not in PHYSICAL_CLASSES:
            raise InputError(f"{def_path}: component {name} ({cell}, LEF class {macros[cell]['class']}) is not in "
                             f"the netlist and is no fill, decap or tap cell")

    core = core_area(rows, sites, def_path)
    if core_given is not None and abs(core / NM2_PER_UM2 - core_given) > CORE_TOLERANCE:
        raise InputError(f"{def_path}: the rows give a core of {core / NM2_PER_UM2:.2f} um2, not the "
                         f"{core_given} um2 given")

    kinds, groups = classify(inputs, instances, macros)
    classes = defaultdict(zero)
    units = defaultdict(zero)
    parts = defaultdict(zero)
    hierarchy = defaultdict(lambda: defaultdict(int))
    holds = defaultdict(lambda: defaultdict(zero))
    spare = defaultdict(zero)
    for name, cell in components.items():
        area = cell_area(macros, cell, name)
        kind = kinds.get(name) or PHYSICAL_CLASSES[macros[cell]["class"]]
        add(classes[kind], area)
        unit, part = unit_of(name, kind)
        add(units[unit], area)
        if part:
            add(parts[part], area)
            if part != "outside the stages":
                add(parts["all stages"], area)
        for column, members in HIERARCHY_COLUMNS:
            if kind in members:
                hierarchy[hierarchy_of(name)][column] += area
        if name in groups:
            add(holds[cell][groups[name]], area)
        if kind == "spare cells":
            add(spare[cell], area)

    counted = sum(row["area"] for kind, row in classes.items() if kind != NOT_COUNTED)
    sizes = {cell: cell_area(macros, cell, cell) for cell in holds}
    return {"classes": classes, "units": units, "parts": parts, "hierarchy": hierarchy, "holds": holds,
            "spare": spare, "core": core, "counted": counted, "sizes": sizes}


# TABLES
def um2(value):
    return f"{value / NM2_PER_UM2:.1f}"


def change(old, new):
    return f"{(new - old) / NM2_PER_UM2:+.1f}"


def relative(old, new):
    return f"{100 * (new - old) / old:+.1f}" if old else "-"


def core_share(value, result):
    return f"{100 * value / result['core']:.2f}"


def cell_order(sizes):
    """Buffer families apart, each by size."""
    return lambda cell: (re.sub(r"x\d.*$", "", cell), sizes.get(cell, 0), cell)


def short_cell(cell):
    match = re.match(r"^(.+)_ASAP7_75t_([A-Z]+)$", cell)
    return f"{match.group(1)} {THRESHOLDS.get(match.group(2), match.group(2))}" if match else cell


def unit_labels(result):
    labels = []
    for unit in power.ordered_units(result["units"]):
        if unit == "spare cells":
            continue
        labels.append(unit)
        if unit == "u_window_chain":
            labels += [f"u_window_chain: {part}" for part in power.part_order(result["parts"])]
    return labels + [kind for kind in ("spare cells", "well taps") if kind in result["units"]]


def unit_rows(result):
    rows = dict(result["units"])
    rows.update({f"u_window_chain: {part}": row for part, row in result["parts"].items()})
    counted = [row for unit, row in result["units"].items() if unit != NOT_COUNTED]
    rows["total"] = {"cells": sum(row["cells"] for row in counted), "area": result["counted"]}
    return rows


def class_rows(result):
    rows = dict(result["classes"])
    counted = [row for kind, row in result["classes"].items() if kind != NOT_COUNTED]
    rows["total"] = {"cells": sum(row["cells"] for row in counted), "area": result["counted"]}
    return rows


def unit_table(result):
    rows = unit_rows(result)
    body = []
    for label in unit_labels(result) + ["total", NOT_COUNTED]:
        row = rows.get(label, zero())
        name = "fill and decap (not counted)" if label == NOT_COUNTED else label
        body.append([name, row["cells"], um2(row["area"]), core_share(row["area"], result)])
    return power.table(["Unit", "Cells", "Area", "Core (%)"], body)


def class_table(result):
    rows = class_rows(result)
    body = []
    for label in [kind for kind in CLASS_ORDER if kind != NOT_COUNTED] + ["total", NOT_COUNTED]:
        row = rows.get(label, zero())
        name = "fill and decap (not counted)" if label == NOT_COUNTED else label
        each = f"{row['area'] / row['cells'] / NM2_PER_UM2:.3f}" if row["cells"] and label != "total" else "-"
        body.append([name, row["cells"], um2(row["area"]), core_share(row["area"], result), each])
    return power.table(["Cell class", "Cells", "Area", "Core (%)", "um2 each"], body)


def hierarchy_labels(result):
    present = set(result["hierarchy"])
    named = [unit for unit in power.UNIT_ORDER if unit in present]
    others = sorted(unit for unit in present if unit not in power.UNIT_ORDER and unit != "tile level")
    return named + others + (["tile level"] if "tile level" in present else [])


def hierarchy_table(result, before=None):
    columns = [column for column, members in HIERARCHY_COLUMNS]
    labels = hierarchy_labels(result)
    if before is not None:
        labels += [label for label in hierarchy_labels(before) if label not in labels]
    body = []
    totals = defaultdict(int)
    for label in labels:
        new = result["hierarchy"].get(label, {})
        old = before["hierarchy"].get(label, {}) if before is not None else None
        values = []
        for column in columns + ["Total"]:
            value = sum(new.values()) if column == "Total" else new.get(column, 0)
            if old is not None:
                value -= sum(old.values()) if column == "Total" else old.get(column, 0)
            totals[column] += value
            values.append(change(0, value) if old is not None else um2(value))
        body.append([label] + values)
    body.append(["total"] + [change(0, totals[column]) if before is not None else um2(totals[column])
                             for column in columns + ["Total"]])
    return power.table(["Hierarchy"] + columns + ["Total"], body)


def hold_table(result):
    body = []
    totals = defaultdict(zero)
    for cell in sorted(result["holds"], key=cell_order(result["sizes"])):
        row = [short_cell(cell), f"{result['sizes'][cell] / NM2_PER_UM2:.3f}"]
        every = zero()
        for group in HOLD_GROUPS:
            entry = result["holds"][cell].get(group, zero())
            row += [entry["cells"], um2(entry["area"])]
            for target in (totals[group], every, totals["all"]):
                target["cells"] += entry["cells"]
                target["area"] += entry["area"]
        body.append(row + [every["cells"], um2(every["area"])])
    body.append(["total", "-"] + [value for group in HOLD_GROUPS + ["all"]
                                  for value in (totals[group]["cells"], um2(totals[group]["area"]))])
    header = ["Cell", "um2 each"]
    for group in ["Hop inputs", "Other inputs", "Other paths", "All"]:
        header += [group, "Area"]
    return power.table(header, body)


def spare_table(result):
    body = []
    for cell in sorted(result["spare"], key=lambda cell: (-result["spare"][cell]["area"], cell)):
        row = result["spare"][cell]
        body.append([short_cell(cell), row["cells"], um2(row["area"])])
    total = result["classes"]["spare cells"]
    body.append(["total", total["cells"], um2(total["area"])])
    return power.table(["Cell", "Cells", "Area"], body)


def utilization_rows(result):
    taps = result["classes"].get("well taps", zero())["area"]
    limit = result["core"] * TILE_UTILIZATION_MAX / 100
    return [
        ("cells", result["counted"] - taps),
        ("well taps", taps),
        ("cells and taps", result["counted"]),
        ("core", result["core"]),
        (f"limit at {TILE_UTILIZATION_MAX:.0f}%", limit),
        ("room under the limit", limit - result["counted"]),
    ]


def utilization_table(result):
    body = [[label, um2(value), core_share(value, result)] for label, value in utilization_rows(result)]
    return power.table(["Item", "Area", "Core (%)"], body)


def change_table(title, labels, before, after):
    body = []
    for label in labels:
        old = before.get(label, zero())
        new = after.get(label, zero())
        body.append([label, old["cells"], new["cells"], um2(old["area"]), um2(new["area"]),
                     change(old["area"], new["area"]), relative(old["area"], new["area"])])
    return power.table([title, "Cells before", "Cells after", "Before", "After", "Change", "Change (%)"], body)


def comparison(before, after):
    both = {"units": {**before["units"], **after["units"]}, "parts": {**before["parts"], **after["parts"]}}
    labels = unit_labels(both)
    text = "Change by unit (um2):\n\n"
    text += change_table("Unit", labels + ["total"], unit_rows(before), unit_rows(after))

    labels = [kind for kind in CLASS_ORDER if kind != NOT_COUNTED]
    text += "\nChange by cell class (um2):\n\n"
    text += change_table("Cell class", labels + ["total"], class_rows(before), class_rows(after))

    text += "\nChange by hierarchy and cell class (um2):\n\n" + hierarchy_table(after, before)

    body = []
    cells = sorted(set(before["holds"]) | set(after["holds"]), key=cell_order({**before["sizes"], **after["sizes"]}))
    for group in HOLD_GROUPS:
        totals = [zero(), zero()]
        for cell in cells:
            old = before["holds"].get(cell, {}).get(group, zero())
            new = after["holds"].get(cell, {}).get(group, zero())
            if old["cells"] or new["cells"]:
                body.append([group, short_cell(cell), old["cells"], new["cells"], um2(old["area"]), um2(new["area"]),
                             change(old["area"], new["area"])])
            for total, entry in zip(totals, (old, new)):
                total["cells"] += entry["cells"]
                total["area"] += entry["area"]
        old, new = totals
        body.append([group, "total", old["cells"], new["cells"], um2(old["area"]), um2(new["area"]),
                     change(old["area"], new["area"])])
    text += "\nChange of hold buffers by path and cell (um2):\n\n"
    text += power.table(["Path", "Cell", "Cells before", "Cells after", "Before", "After", "Change"], body, left=2)

    body = []
    for (label, old), (_, new) in zip(utilization_rows(before), utilization_rows(after)):
        body.append([label, um2(old), um2(new), change(old, new)])
    body.append(["utilization (%)", core_share(before["counted"], before), core_share(after["counted"], after),
                 f"{100 * after['counted'] / after['core'] - 100 * before['counted'] / before['core']:+.2f}"])
    text += "\nChange of utilization (um2):\n\n"
    text += power.table(["Item", "Before", "After", "Change"], body)
    return text


def report(result):
    text = "Area by unit (um2):\n\n" + unit_table(result)
    text += "\nArea by cell class (um2):\n\n" + class_table(result)
    text += "\nArea by hierarchy and cell class (um2):\n\n" + hierarchy_table(result)
    text += "\nHold buffers by cell and path (um2):\n\n" + hold_table(result)
    if result["spare"]:
        text += "\nSpare cells by cell, tie cells included (um2):\n\n" + spare_table(result)
    text += "\nUtilization (um2):\n\n" + utilization_table(result)
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Cell area of a routed tile by unit, cell class and hold path, and its utilization.")
    parser.add_argument("netlist", help="the routed netlist (6_final.v)")
    parser.add_argument("before", nargs="?", help="an earlier routed netlist to compare with")
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEFs")
    parser.add_argument("--def", dest="def_path", metavar="DEF",
                        help="the netlist's DEF, by default beside it with the suffix .def")
    parser.add_argument("--before-def", metavar="DEF", help="the earlier netlist's DEF, by default beside it")
    parser.add_argument("--core-area", type=float, metavar="UM2",
                        help="the expected core area, which the DEF's rows must match within 0.05 um2")
    arguments = parser.parse_args()

    runs = [(arguments.netlist, arguments.def_path)]
    if arguments.before:
        runs.append((arguments.before, arguments.before_def))
    results = []
    for netlist, def_path in runs:
        def_path = def_path or os.path.splitext(netlist)[0] + ".def"
        try:
            results.append(breakdown(netlist, def_path, arguments.lef, arguments.core_area))
        except InputError as error:
            print(f"AREA BREAKDOWN FAIL: {netlist}: {error}", file=sys.stderr)
            return 1
        except UnicodeDecodeError:
            print(f"AREA BREAKDOWN FAIL: {netlist}: an input is not text", file=sys.stderr)
            return 1
    print(report(results[0]), end="")
    if len(results) == 2:
        print()
        print(comparison(results[1], results[0]), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
