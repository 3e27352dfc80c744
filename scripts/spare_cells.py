#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("iso_tile", "iso_top")
TILE_MACRO = "iso_tile"
SPREAD_MAX_UM = 20.0
AREA_SHARE_MIN = 1.0            # percent of the level's standard-cell area
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
TIE_KINDS = ("tielo", "tiehi")
STRIP_KINDS = {"BUF": "buffers", "CKBUF": "buffers", "INV": "inverters", "CKINV": "inverters",
               "TIEHI": "tie cells", "TIELO": "tie cells"}
SPARE_NAME = re.compile(r"spare_g(\d{2})_([a-z][a-z0-9]*)$")
HEADER = ["group", "spare", "instance", "cell", "x", "y", "orientation", "status", "use"]
USES = ("spare", "used", "freed")
TIE_NET = re.compile(r"spare_g(\d{2})_low$")
FAMILY_SUFFIX = re.compile(r"x[0-9p]+[a-z0-9]*_ASAP7_75t_[A-Z]+$")
PATCH_SIZES = {"net": 2, "disconnect": 3, "connect": 3, "rename": 3}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
MAX_LINES = 12
CLOCK_PIN = "CLK"
SCAN_FLOP = "SDFH"
CLOCK_GATE = ("ICG", "GCLK")
TREE_KINDS = tuple(family for family, kind in STRIP_KINDS.items() if kind in ("buffers", "inverters"))
CLOCK_HEADER = ["group", "instance", "free_net", "free_um", "free_driver", "gated_net", "gated_um", "gated_driver"]


# LIBRARY
def read_lefs(paths):
    """Class, size and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro, pin = words[1], None
                    macros[macro] = {"class": "", "size": None, "origin": None, "pins": {}}
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif keyword == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                elif pin is not None and keyword in ("DIRECTION", "USE"):
                    macros[macro]["pins"][pin][keyword.lower()] = words[1]
                elif pin is not None and keyword in ("RECT", "POLYGON"):
                    macros[macro]["pins"][pin]["shapes"].append(words)
                elif pin is None and keyword == "ORIGIN":
                    macros[macro]["origin"] = words[1:]
                elif pin is None and keyword == "CLASS":
                    macros[macro]["class"] = " ".join(words[1:])
                elif pin is None and keyword == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
    if not macros:
        raise ValueError(f"no MACRO in {' '.join(paths)}")
    return macros


def library_cell(macros, master):
    cell = macros.get(master)
    if cell is None:
        raise ValueError(f"master {master} is in no LEF")
    if cell["size"] is None:
        raise ValueError(f"master {master} has no SIZE")
    return cell


# LAYOUT
def read_def(path):
    design = units = None
    divider = "/"
    components = {}
    nets = {}
    regions = {}
    declared = {}
    section = None
    statement = []
    depth = 0
    skipping = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if section is None:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "REGIONS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "DESIGN" and design is None:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIVIDERCHAR":
                    divider = words[1].strip('"')
                continue

            # Routing of a net follows its connections and is not read.
            if skipping and ";" not in line:
                continue
            words = line.replace(";", " ; ").split()
            if words[:2] == ["END", section]:
                if statement:
                    raise ValueError(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            for word in words:
                if skipping:
                    skipping = word != ";"
                    if skipping:
                        continue
                if word == ";":
                    read_statement(section, statement, components, nets, regions, f"{path}:{number}")
                    statement = []
                    depth = 0
                    continue
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "+" and depth == 0 and section == "NETS":
                    skipping = True
                    continue
                statement.append(word)

    if section is not None:
        raise ValueError(f"{path}: no END {section}")
    if design is None or units is None:
        raise ValueError(f"{path}: no DESIGN or UNITS")
    for name, found in (("COMPONENTS", components), ("NETS", nets), ("REGIONS", regions)):
        if name in ("COMPONENTS", "NETS") and name not in declared:
            raise ValueError(f"{path}: no {name} section")
        if name in declared and declared[name] != len(found):
            raise ValueError(f"{path}: {len(found)} {name.lower()} read of {declared[name]} declared")
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    return {"design": design, "units": units, "divider": divider, "components": components,
            "nets": nets, "net_of": net_of, "regions": regions}


def read_statement(section, words, components, nets, regions, where):
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"{where}: unparsed {section} statement: {' '.join(words[:8])}")
    name = words[1]
    if section == "COMPONENTS":
        if name in components:
            raise ValueError(f"{where}: component {name} appears twice")
        components[name] = parse_component(words, where)
    elif section == "NETS":
        if name in nets:
            raise ValueError(f"{where}: net {name} appears twice")
        nets[name] = parse_connections(words, where)
    else:
        regions[name] = parse_region(words, where)


def parse_component(words, where):
    if len(words) < 3:
        raise ValueError(f"{where}: component {words[1]} has no master")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orientation": None}
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise ValueError(f"{where}: unparsed place of {words[1]}: {' '.join(place)}")
            component.update(status=words[index + 1], x=int(place[1]), y=int(place[2]), orientation=place[4])
            index += 7
        else:
            index += 1
    return component


def parse_connections(words, where):
    pins = []
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ValueError(f"{where}: unparsed connection of net {words[1]}: {' '.join(words[index:index + 5])}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins


def parse_region(words, where):
    boxes = []
    index = 2
    while index < len(words) and words[index] == "(":
        corners = words[index:index + 8]
        if len(corners) != 8 or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
            raise ValueError(f"{where}: unparsed region {words[1]}")
        boxes.append((int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
        index += 8
    if not boxes:
        raise ValueError(f"{where}: region {words[1]} has no box")
    return boxes


# SPARE CELLS
def spare_cells(layout, macros):
    """Spare instances of the DEF, each with its group and kind."""
    spares = {}
    for name, component in layout["components"].items():
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise ValueError(f"instance {name} does not follow spare_g<NN>_<kind>")
        library_cell(macros, component["master"])
        spares[name] = dict(component, group=int(match.group(1)), kind=match.group(2))
    if not spares:
        raise ValueError("no spare_g* instance in the DEF")
    return spares


def group_name(group):
    return f"spare_g{group:02d}"


def micrometres(value, units):
    return f"{value / units:.{len(str(units))}f}".rstrip("0").rstrip(".")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def family(master):
    return FAMILY_SUFFIX.sub("", master).lower()


# ECO PATCH
# A spare cell is used when the patch joins one of its pins to a net other
# than a group's tie net. A cell of the logic is freed when the patch ties
# one of its pins to a group's tie net. Renames are followed, since a patch
# may give a used spare the name of the register it replaces and the freed
# register the spare's name.
def read_patch(path):
    start_of = {}
    used = set()
    freed = {}
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in PATCH_SIZES or len(words) != PATCH_SIZES[words[0]]:
                raise ValueError(f"{path}:{number}: patch line cannot be read: {line.strip()}")
            if words[0] == "rename":
                old, new = (unescape(word) for word in words[1:])
                start_of[new] = start_of.pop(old, old)
            elif words[0] == "connect":
                pin, net = unescape(words[1]), words[2]
                cut = pin.rfind("/")
                if cut < 1:
                    raise ValueError(f"{path}:{number}: {words[1]} is not INSTANCE/PIN")
                start = start_of.get(pin[:cut], pin[:cut])
                tie = TIE_NET.match(net)
                if SPARE_NAME.match(start) and not tie:
                    used.add(start)
                elif tie and not SPARE_NAME.match(start):
                    freed[start] = int(tie.group(1))
    final_of = {start: current for current, start in start_of.items()}
    return {"used": used, "freed": freed, "final_of": final_of}


def list_rows(layout, macros, patch):
    """Spare cells of the groups, used or not, and cells that the patch freed."""
    by_name = {unescape(name): name for name in layout["components"]}
    start_of = {final: start for start, final in patch["final_of"].items()} if patch else {}
    for start in sorted((patch["used"] | set(patch["freed"])) if patch else ()):
        if unescape(patch["final_of"].get(start, start)) not in by_name:
            raise ValueError(f"the patch names {start}, which is not in the DEF under its final name")

    rows = []
    for plain, name in by_name.items():
        start = start_of.get(plain, plain)
        component = layout["components"][name]
        match = SPARE_NAME.match(start)
        if match:
            use = "used" if patch and start in patch["used"] else "spare"
            rows.append(dict(component, group=int(match.group(1)), spare=start, instance=name, use=use))
        elif patch and start in patch["freed"]:
            rows.append(dict(component, group=patch["freed"][start], spare="-", instance=name, use="freed"))
        elif name.startswith("spare_g"):
            raise ValueError(f"instance {name} is named as a spare and is neither one of the groups' cells "
                             "nor freed by the patch")
        else:
            continue
        library_cell(macros, component["master"])
    if not any(row["use"] != "freed" for row in rows):
        raise ValueError("no spare_g* instance in the DEF")
    return sorted(rows, key=lambda row: (row["group"], row["use"] == "freed", row["spare"], row["instance"]))


# What is left of each group after the patch, by cell family and without
# the ties. Freed cells are counted apart, since they lie in the logic and
# not in the group.
def summary(rows):
    families = sorted({family(row["master"]) for row in rows if row["use"] != "freed"} -
                      {family(row["master"]) for row in rows if row["spare"].endswith(TIE_KINDS)})
    titles = ["group", "used", "left", *families, "freed"]
    widths = [len(group_name(0))] + [max(len(title), 4) for title in titles[1:]]
    lines = ["# Left in each group: unused spare cells by family, without the ties",
             "# " + " ".join(f"{title:<{width}}" for title, width in zip(titles, widths)).rstrip()]
    for group in sorted({row["group"] for row in rows}):
        members = [row for row in rows if row["group"] == group and not row["spare"].endswith(TIE_KINDS)]
        left = [family(row["master"]) for row in members if row["use"] == "spare"]
        values = [group_name(group), sum(row["use"] == "used" for row in members), len(left),
                  *(left.count(name) for name in families), sum(row["use"] == "freed" for row in members)]
        lines.append("# " + " ".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip())
    return lines


def write(level, def_path, lef_paths, list_path, patch_path=None):
    macros = read_lefs(lef_paths)
    layout = read_def(def_path)
    if layout["design"] != level:
        raise ValueError(f"{def_path} holds design {layout['design']}, not {level}")
    patch = read_patch(patch_path) if patch_path else None
    rows = list_rows(layout, macros, patch)
    unplaced = sorted(row["instance"] for row in rows if row["status"] == "UNPLACED")
    if unplaced:
        raise ValueError(f"{len(unplaced)} listed cells have no place, such as {unplaced[0]}")

    units = layout["units"]
    lines = [f"# Written by scripts/spare_cells.py from {Path(def_path).name} ({level})"
             f"{f' and the patch {Path(patch_path).name}' if patch_path else ''}, "
             "x and y of the lower-left corner in um", "\t".join(HEADER)]
    for row in rows:
        lines.append("\t".join([group_name(row["group"]), row["spare"], row["instance"], row["master"],
                                micrometres(row["x"], units), micrometres(row["y"], units), row["orientation"],
                                row["status"], row["use"]]))
    lines += summary(rows)
    Path(list_path).parent.mkdir(parents=True, exist_ok=True)
    Path(list_path).write_text("\n".join(lines) + "\n")
    groups = len({row["group"] for row in rows})
    counts = ", ".join(f"{sum(row['use'] == use for row in rows)} {use}" for use in USES)
    print(f"{level}: {len(rows)} cells in {groups} groups ({counts}) written to {list_path}")
    return 0


def read_list(path):
    rows = {}
    notes = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                if header is not None and line.startswith("#"):
                    notes.append(line.rstrip("\n"))
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != HEADER:
                    raise ValueError(f"{path}:{number}: header is not {' '.join(HEADER)}")
                header = fields
                continue
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            group, spare, instance, cell, x, y, orientation, status, use = fields
            try:
                x, y = float(x), float(y)
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed place {x} {y}") from None
            if use not in USES:
                raise ValueError(f"{path}:{number}: use {use} is not one of {' '.join(USES)}")
            match = SPARE_NAME.match(spare)
            if use == "freed":
                if spare != "-" or not re.fullmatch(r"spare_g\d{2}", group):
                    raise ValueError(f"{path}:{number}: freed cell {instance} must have spare - and a group")
            elif not match or group != group_name(int(match.group(1))):
                raise ValueError(f"{path}:{number}: {spare} is not a spare of group {group}")
            elif use == "spare" and instance != spare:
                raise ValueError(f"{path}:{number}: unused spare {spare} is listed as {instance}")
            if orientation not in ORIENTATIONS or status not in PLACEMENTS:
                raise ValueError(f"{path}:{number}: unparsed orientation or status {orientation} {status}")
            if instance in rows:
                raise ValueError(f"{path}:{number}: {instance} is listed twice")
            rows[instance] = {"group": int(group[len("spare_g"):]), "spare": spare, "master": cell, "x": x, "y": y,
                              "orientation": orientation, "status": status, "use": use}
    if header is None:
        raise ValueError(f"{path}: no header line")
    if not any(row["use"] != "freed" for row in rows.values()):
        raise ValueError(f"{path}: no spare cell listed")
    return rows, notes


# SPARE FLOP CLOCKS
def number_list(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise ValueError(f"{where}: unparsed numbers {' '.join(words)}") from None


def pin_point(component, pin, macros, units):
    """Centre of the pin's bounding box, placed and oriented, in DEF units."""
    master = component["master"]
    cell = library_cell(macros, master)
    lef_pin = cell["pins"].get(pin)
    if lef_pin is None:
        raise ValueError(f"master {master} has no pin {pin}")
    xs, ys = [], []
    for words in lef_pin["shapes"]:
        numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
        values = number_list(numbers, f"{master} {pin} {words[0]}")
        if len(values) % 2 or len(values) < 4 or (words[0] == "RECT" and len(values) != 4):
            raise ValueError(f"{master} {pin}: unparsed {' '.join(words)}")
        xs += values[0::2]
        ys += values[1::2]
    if not xs:
        raise ValueError(f"{master} {pin} has no RECT or POLYGON")
    origin = number_list(cell["origin"] or ["0", "0"], f"{master} ORIGIN")
    if len(origin) != 2:
        raise ValueError(f"{master}: unparsed ORIGIN {' '.join(cell['origin'])}")
    x = (min(xs) + max(xs)) / 2 + origin[0]
    y = (min(ys) + max(ys)) / 2 + origin[1]

    width, height = cell["size"]
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    dx, dy = placed[component["orientation"]]
    return component["x"] + dx * units, component["y"] + dy * units


def leaf_kind(net, pins, components, macros):
    """Driver of a leaf net and whether it is gated or free-running."""
    drivers = []
    for instance, pin in pins:
        if instance == "PIN":
            drivers.append((f"port {pin}", None, pin))
            continue
        master = components[instance]["master"]
        if library_cell(macros, master)["pins"].get(pin, {}).get("direction") in ("OUTPUT", "INOUT"):
            drivers.append((instance, master, pin))
    if len(drivers) != 1:
        named = ", ".join(f"{instance} {pin}" for instance, _, pin in drivers) or "nothing"
        raise ValueError(f"leaf net {net} is driven by {named}, not by exactly one cell")
    instance, master, pin = drivers[0]
    if master and master.startswith(CLOCK_GATE[0]) and pin == CLOCK_GATE[1]:
        return "gated", instance
    if master and master.startswith(TREE_KINDS):
        return "free", instance
    raise ValueError(f"leaf net {net} is driven by {instance} {pin} ({master or 'a port'}), "
                     "neither a clock gate nor a clock tree inverter or buffer")


def clock_leaves(layout, spares, macros):
    """Every leaf net with its kind, driver and the CLK pins of its scan flops."""
    components, units = layout["components"], layout["units"]
    leaves = {}
    for net, pins in layout["nets"].items():
        sinks = [instance for instance, pin in pins
                 if pin == CLOCK_PIN and instance != "PIN" and instance not in spares
                 and components[instance]["master"].startswith(SCAN_FLOP)]
        if not sinks:
            continue
        kind, driver = leaf_kind(net, pins, components, macros)
        points = []
        for instance in sinks:
            if components[instance]["status"] == "UNPLACED":
                raise ValueError(f"flop {instance} on leaf net {net} has no place")
            points.append(pin_point(components[instance], CLOCK_PIN, macros, units))
        leaves[net] = {"kind": kind, "driver": driver, "points": points}
    return leaves


def nearest_leaf(point, leaves, kind):
    best = None
    for net, leaf in leaves.items():
        if leaf["kind"] != kind:
            continue
        distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in leaf["points"])
        if best is None or (distance, net) < best[:2]:
            best = (distance, net, leaf["driver"])
    return best


def clocks(level, def_path, lef_paths, list_path):
    macros = read_lefs(lef_paths)
    layout = read_def(def_path)
    if layout["design"] != level:
        raise ValueError(f"{def_path} holds design {layout['design']}, not {level}")
    spares = spare_cells(layout, macros)
    flops = sorted((name for name, spare in spares.items() if spare["master"].startswith(SCAN_FLOP)),
                   key=lambda name: (spares[name]["group"], name))
    if not flops:
        raise ValueError("no spare cell of the DEF is a scan flop")
    unplaced = [name for name in flops if spares[name]["status"] == "UNPLACED"]
    if unplaced:
        raise ValueError(f"{len(unplaced)} spare flops have no place, such as {unplaced[0]}")

    units = layout["units"]
    leaves = clock_leaves(layout, spares, macros)
    counts = {kind: sum(leaf["kind"] == kind for leaf in leaves.values()) for kind in ("free", "gated")}
    if not counts["free"]:
        raise ValueError(f"no free-running leaf net reaches a scan flop in {def_path}")
    # Only the tile gates its clock. The top's registers all run free, so
    # there a spare flop has no gated leaf and the columns hold "-".
    if not counts["gated"] and level == "iso_tile":
        raise ValueError(f"no gated leaf net reaches a scan flop in {def_path}")

    rows = ["\t".join(CLOCK_HEADER)]
    worst = {}
    for name in flops:
        point = pin_point(spares[name], CLOCK_PIN, macros, units)
        row = [group_name(spares[name]["group"]), name]
        for kind in ("free", "gated"):
            found = nearest_leaf(point, leaves, kind)
            if found is None:
                row += ["-", "-", "-"]
                continue
            distance, net, driver = found
            row += [net, f"{distance / units:.3f}", driver]
            if kind not in worst or distance > worst[kind][0]:
                worst[kind] = (distance, name, net)
        rows.append("\t".join(row))

    notes = [f"# Written by scripts/spare_cells.py from {Path(def_path).name} ({level}). Each distance is "
             "Manhattan, in um, from the CLK pin of the spare flop to the nearest CLK pin of a non-spare "
             "scan flop on the leaf net, each pin taken at the centre of its bounding box.",
             "# A free-running leaf net is driven by a clock tree inverter or buffer, a gated one by the "
             "GCLK output of a clock gate."]
    if not counts["gated"]:
        notes.append(f"# No clock gate drives a flop of {level}, so the gated columns hold -.")
    Path(list_path).parent.mkdir(parents=True, exist_ok=True)
    Path(list_path).write_text("\n".join(notes + rows) + "\n")

    groups = len({spares[name]["group"] for name in flops})
    print(f"{level}: {len(flops)} spare flops in {groups} groups, {counts['free']} free-running and "
          f"{counts['gated']} gated leaf nets, written to {list_path}")
    for kind, label in (("free", "free-running"), ("gated", "gated")):
        if kind in worst:
            distance, name, net = worst[kind]
            print(f"{level}: nearest {label} leaf net of every spare flop within {distance / units:.3f} um "
                  f"(largest at {name}, net {net})")
        else:
            print(f"{level}: no gated leaf net at this level, gated columns written as -")
    return 0


# CHECKS
class Report:
    def __init__(self):
        self.misses = 0

    def result(self, label, faults, detail=""):
        print(f"{'ok  ' if not faults else 'MISS'} {label}{detail}")
        for fault in faults[:MAX_LINES]:
            print(f"  {fault}")
        if len(faults) > MAX_LINES:
            print(f"  and {len(faults) - MAX_LINES} more")
        if faults:
            self.misses += 1


def check_list(listed, layout, report):
    components, units = layout["components"], layout["units"]
    faults = []
    for name in sorted(listed):
        row = listed[name]
        found = components.get(name)
        if found is None:
            faults.append(f"{name} is listed, not in the DEF")
            continue
        place = (round(row["x"] * units), round(row["y"] * units))
        if row["master"] != found["master"]:
            faults.append(f"{name} is {row['master']} in the list, {found['master']} in the DEF")
        if place != (found["x"], found["y"]) or row["orientation"] != found["orientation"]:
            faults.append(f"{name} at ({row['x']:g} {row['y']:g}) {row['orientation']} in the list, "
                          f"({micrometres(found['x'] or 0, units)} {micrometres(found['y'] or 0, units)}) "
                          f"{found['orientation']} in the DEF")
        if row["status"] != found["status"]:
            faults.append(f"{name} is {row['status']} in the list, {found['status']} in the DEF")
    named = sorted(name for name in components if name.startswith("spare_g"))
    for name in named:
        if name not in listed:
            faults.append(f"{name} ({components[name]['master']}) is in the DEF, not listed")
    report.result(f"list: {len(listed)} rows against {len(named)} spare_g* cells of the DEF", faults)

    # A freed cell stays where the placer put it.
    loose = sorted(f"{name} is {row['status']}" for name, row in listed.items()
                   if row["use"] != "freed" and row["status"] != "FIXED")
    report.result("every spare cell of the groups is FIXED", loose)


def check_summary(listed, notes, report):
    expected = summary(list(listed.values()))
    faults = []
    if notes != expected:
        faults = [f"the list has {line}" for line in notes if line not in expected][:4]
        faults += [f"the rows give {line}" for line in expected if line not in notes][:4]
        faults = faults or ["the summary lines are out of order"]
    report.result("summary: what is left of each group agrees with the rows", faults)


def check_groups(spares, macros, report):
    groups = defaultdict(dict)
    for name, spare in spares.items():
        groups[spare["group"]][spare["kind"]] = spare["master"]
    kinds = sorted(set().union(*(set(members) for members in groups.values())))
    masters = defaultdict(set)
    for members in groups.values():
        for kind, master in members.items():
            masters[kind].add(master)

    faults = []
    for group in sorted(groups):
        missing = [kind for kind in kinds if kind not in groups[group]]
        if missing:
            faults.append(f"{group_name(group)} lacks {' '.join(missing)}")
    for kind in kinds:
        if len(masters[kind]) > 1:
            faults.append(f"{kind} is {' or '.join(sorted(masters[kind]))}")
    if "tielo" not in kinds:
        faults.append("no group holds a tielo")
    for group in sorted(groups):
        master = groups[group].get("tielo")
        if master and macros[master]["class"] != "CORE TIELOW":
            faults.append(f"{group_name(group)}_tielo is {master}, of class {macros[master]['class']}")
    mix = ", ".join(f"{kind} {'/'.join(sorted(masters[kind]))}" for kind in kinds)
    print(f"info group mix: {mix}")
    report.result(f"groups: {len(groups)}, each of the same {len(kinds)} cells with one tielo", faults)


# An unused spare and a freed cell have every input on their group's tie
# net and no output in use, but for the tielo, which drives that net. A
# used spare has at least one input on another net, or for a cell without
# inputs an output in use. The tie nets reach no other pin.
def check_ties(layout, listed, macros, report):
    nets, net_of = layout["nets"], layout["net_of"]
    faults = []
    expected = defaultdict(set)
    counts = defaultdict(int)
    for name, row in sorted(listed.items()):
        low = f"{group_name(row['group'])}_low"
        inputs, outputs = [], []
        for pin, lef_pin in sorted(macros[row["master"]]["pins"].items()):
            if lef_pin["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = net_of.get((name, pin))
            if lef_pin["direction"] == "INPUT":
                inputs.append((pin, net))
            elif lef_pin["direction"] in ("OUTPUT", "INOUT"):
                outputs.append((pin, net))
            else:
                faults.append(f"{name} {pin} has direction {lef_pin['direction']}")
        faults += [f"{name} {pin} is floating" for pin, net in inputs if net is None]
        expected[low] |= {(name, pin) for pin, net in inputs if net == low}
        counts[row["use"]] += 1

        if row["use"] == "used":
            functional = [pin for pin, net in inputs if net not in (None, low)]
            driving = [pin for pin, net in outputs if net is not None and len(nets[net]) > 1]
            if inputs and not functional:
                faults.append(f"{name} is listed as used, and every input is still on {low}")
            elif not inputs and not driving:
                faults.append(f"{name} is listed as used, and its output is open")
            continue
        faults += [f"{name} {pin} is on {net}, not {low}, and the list calls the cell {row['use']}"
                   for pin, net in inputs if net not in (None, low)]
        for pin, net in outputs:
            if row["spare"].endswith("_tielo"):
                expected[low].add((name, pin))
                if net != low:
                    faults.append(f"{name} {pin} drives {net or 'no net'}, not {low}")
            elif net is not None and len(nets[net]) > 1:
                others = [f"{inst} {other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                faults.append(f"output {name} {pin} is on {net} with {', '.join(others[:3])}, and the list calls "
                              f"the cell {row['use']}")

    groups = {f"{group_name(row['group'])}_low" for row in listed.values()}
    for low in sorted(groups):
        if low not in nets:
            faults.append(f"no net {low}")
            continue
        strays = [f"{inst} {pin}" for inst, pin in nets[low] if (inst, pin) not in expected[low]]
        if strays:
            faults.append(f"{low} also reaches {', '.join(strays[:4])}{' ...' if len(strays) > 4 else ''}")
    for net in sorted(nets):
        if TIE_NET.match(net) and net not in groups:
            faults.append(f"net {net} belongs to no group of spare cells")
    report.result(f"ties: {counts['spare']} unused spare cells and {counts['freed']} freed cells tied to their "
                  f"group's low net, {counts['used']} used spare cells on other nets", faults)


def unit_of(name, divider):
    parts = re.split(r"(?<!\\)" + re.escape(divider), name)
    return parts[0] if len(parts) > 1 else "top level"


def centre(component, macros, units):
    width, height = library_cell(macros, component["master"])["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width * units / 2, component["y"] + height * units / 2


def physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def check_spread(level, layout, spares, macros, report, freed=()):
    units = layout["units"]
    components = layout["components"]
    divider = layout["divider"]

    # Each group's reach as four bounds: the largest Manhattan distance from
    # a point to the group's cells is the largest of (sx * x + sy * y) less
    # the group's least (sx * xi + sy * yi) over the four sign pairs.
    signs = ((1, 1), (1, -1), (-1, 1), (-1, -1))
    bounds = defaultdict(lambda: [float("inf")] * 4)
    for name, spare in spares.items():
        x, y = centre(spare, macros, units)
        least = bounds[spare["group"]]
        for index, (sx, sy) in enumerate(signs):
            least[index] = min(least[index], sx * x + sy * y)

    logic = []
    for name, component in components.items():
        if name in spares or name in freed or physical_only(component["master"]):
            continue
        cell = library_cell(macros, component["master"])
        if cell["class"].startswith("BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            raise ValueError(f"logic cell {name} has no place")
        logic.append((name, component))

    checked = logic
    if level == "iso_top":
        tiles = [c for c in components.values() if c["master"] == TILE_MACRO and c["status"] != "UNPLACED"]
        if not tiles:
            raise ValueError(f"no placed {TILE_MACRO} instance in the top DEF")
        band_top = min(tile["y"] for tile in tiles)
        column_west = min(tile["x"] for tile in tiles)
        checked, strip, strays, elsewhere = [], defaultdict(int), [], []
        for name, component in logic:
            x, y = centre(component, macros, units)
            if x < column_west:
                family = re.match(r"[A-Z]+", component["master"])
                kind = STRIP_KINDS.get(family.group(0) if family else "")
                strip[kind or "other cells"] += 1
                if kind is None:
                    strays.append(f"{name} ({component['master']})")
            elif y < band_top:
                checked.append((name, component))
            else:
                elsewhere.append(f"{name} ({component['master']}) at "
                                 f"({micrometres(round(x), units)} {micrometres(round(y), units)})")
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(strip.items()))
        print(f"info {sum(strip.values())} logic cells of the clock strip west of x = "
              f"{micrometres(column_west, units)} um are left out ({kinds or 'none'}). The column's clock and "
              "scan_en repeaters and the tile pins' tie cells lie beside the column, where no group of the band "
              "reaches, and an ECO would not rebuild them.")
        report.result("the strip holds only buffers, inverters and tie cells", strays)
        report.result(f"every other logic cell lies in the band below y = {micrometres(band_top, units)} um",
                      elsewhere)
    if not checked:
        raise ValueError("no logic cell to check the spread on")

    limit = SPREAD_MAX_UM * units
    worst_by_unit = {}
    worst_by_band = {}
    far = []
    worst = None
    for name, component in checked:
        x, y = centre(component, macros, units)
        reaches = {group: max(sx * x + sy * y - least[index] for index, (sx, sy) in enumerate(signs))
                   for group, least in bounds.items()}
        group = min(reaches, key=lambda group: (reaches[group], group))
        distance = reaches[group]
        unit = unit_of(name, divider)
        entry = (distance, name, group)
        if unit not in worst_by_unit or entry > worst_by_unit[unit]:
            worst_by_unit[unit] = entry
        band = next((region for region, boxes in sorted(layout["regions"].items())
                     if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)), "(outside the regions)")
        if band not in worst_by_band or entry > worst_by_band[band]:
            worst_by_band[band] = entry
        if worst is None or entry > worst:
            worst = entry + (unit,)
        if distance > limit:
            far.append(entry)

    scope = "every logic cell" if level == "iso_tile" else "every logic cell of the band"
    distance, name, group, unit = worst
    print(f"info worst cell {name} (unit {unit}) at {distance / units:.2f} um from every cell of {group_name(group)}")
    tables = [("unit", worst_by_unit)] + ([("band", worst_by_band)] if layout["regions"] else [])
    for title, table in tables:
        for key in sorted(table):
            distance, name, group = table[key]
            print(f"info worst by {title} {key}: {distance / units:.2f} um ({name}, {group_name(group)})")
    faults = [f"{name} ({unit_of(name, divider)}) at {distance / units:.2f} um from the nearest whole group "
              f"{group_name(group)}" for distance, name, group in sorted(far, reverse=True)]
    report.result(f"spread: {scope} ({len(checked)}) within {SPREAD_MAX_UM:g} um of a whole group", faults,
                  f", worst {worst[0] / units:.2f} um")


def check_area(layout, spares, macros, report):
    standard = spare = 0.0
    for name, component in layout["components"].items():
        cell = library_cell(macros, component["master"])
        if physical_only(component["master"]) or cell["class"].startswith("BLOCK"):
            continue
        area = cell["size"][0] * cell["size"][1]
        standard += area
        if name in spares and spares[name]["kind"] not in TIE_KINDS:
            spare += area
    share = 100.0 * spare / standard if standard else 0.0
    faults = [] if standard and share >= AREA_SHARE_MIN else [f"{share:.3f}% is below {AREA_SHARE_MIN:g}%"]
    report.result(f"size: {spare:.2f} um2 of spare cells without ties in {standard:.2f} um2 of standard cells",
                  faults, f", {share:.2f}% (at least {AREA_SHARE_MIN:g}%)")


def check(level, list_path, def_path, lef_paths):
    macros = read_lefs(lef_paths)
    listed, notes = read_list(list_path)
    layout = read_def(def_path)
    if layout["design"] != level:
        raise ValueError(f"{def_path} holds design {layout['design']}, not {level}")
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(macros))
    if unknown:
        raise ValueError(f"{len(unknown)} masters of the DEF are in no LEF, such as {unknown[0]}")

    # The groups as the flow laid them down, used or not, under the names
    # that the cells carry now.
    spares = {}
    for name, row in listed.items():
        if row["use"] != "freed" and name in layout["components"]:
            kind = SPARE_NAME.match(row["spare"]).group(2)
            spares[name] = dict(layout["components"][name], group=row["group"], kind=kind)

    print(f"{level}: {def_path}, list {list_path}")
    report = Report()
    check_list(listed, layout, report)
    check_summary(listed, notes, report)
    check_groups(spares, macros, report)
    check_ties(layout, listed, macros, report)
    check_spread(level, layout, spares, macros, report, {name for name, row in listed.items() if row["use"] == "freed"})
    check_area(layout, spares, macros, report)
    if report.misses:
        print(f"SPARE CHECK FAIL {level}: {report.misses} misses")
        return 1
    print(f"SPARE CHECK PASS {level}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="spare_cells.py")
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write")
    writer.add_argument("level", choices=LEVELS)
    writer.add_argument("def_path")
    writer.add_argument("lefs", nargs="+")
    writer.add_argument("-o", dest="list_path", required=True)
    writer.add_argument("--patch", help="the metal-only ECO patch that the DEF was made with")
    checker = actions.add_parser("check")
    checker.add_argument("level", choices=LEVELS)
    checker.add_argument("list_path")
    checker.add_argument("def_path")
    checker.add_argument("lefs", nargs="+")
    clocker = actions.add_parser("clocks")
    clocker.add_argument("level", choices=LEVELS)
    clocker.add_argument("def_path")
    clocker.add_argument("lefs", nargs="+")
    clocker.add_argument("-o", dest="list_path", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.action == "write":
            return write(arguments.level, arguments.def_path, arguments.lefs, arguments.list_path, arguments.patch)
        if arguments.action == "clocks":
            return clocks(arguments.level, arguments.def_path, arguments.lefs, arguments.list_path)
        return check(arguments.level, arguments.list_path, arguments.def_path, arguments.lefs)
    except (OSError, ValueError, IndexError, KeyError) as error:
        if arguments.action == "clocks":
            print(f"SPARE CLOCKS FAIL {arguments.level}: {error}")
            return 1
        verdict = "SPARE CHECK FAIL" if arguments.action == "check" else "SPARE LIST FAIL"
        print(f"{verdict} {arguments.level}: cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
