#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# North pin prefix and its partner on the south edge.
PARTNERS = [("up_out_", "up_in_"), ("dn_in_", "dn_out_"), ("nbr_n_out_", "nbr_s_in_"),
            ("nbr_n_in_", "nbr_s_out_"), ("scan_up_out", "scan_up_in"), ("scan_dn_in", "scan_dn_out")]
EDGE_PINS = 261
TOLERANCE_UM = 0.0005


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def partner_of(north):
    for north_prefix, south_prefix in PARTNERS:
        if north.startswith(north_prefix):
            return south_prefix + north[len(north_prefix):]
    return None


# TILE ABSTRACT
def read_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"layers": set(), "rects": [], "use": "SIGNAL"}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["layers"].add(layer)
                pins[pin]["rects"].append(tuple(float(v) for v in words[1:5]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if size is None:
        raise ValueError(f"no MACRO {macro} with a SIZE in {path}")
    return size, {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}


def pin_place(pin):
    """Centre x, lowest and highest y, and the layer of a pin's shapes."""
    rects = pin["rects"]
    x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
    return x, min(r[1] for r in rects), max(r[3] for r in rects), "/".join(sorted(pin["layers"]))


def check_abstract(size, pins, misses):
    width, height = size
    north = sorted(name for name in pins if partner_of(name))
    south = {partner_of(name) for name in north}
    print(f"abstract: {len(north)} north and {len([n for n in pins if n in south])} south pins "
          f"(edge {width:.3f} x {height:.3f} um)")
    if len(north) != EDGE_PINS or len(south) != EDGE_PINS:
        misses.append(f"abstract has {len(north)} north pins and {len(south)} partners, not {EDGE_PINS}")

    by_group = defaultdict(list)
    for name in north:
        by_group[group(name)].append(name)
    for name, members in sorted(by_group.items()):
        faults = []
        for member in members:
            partner = partner_of(member)
            if partner not in pins:
                faults.append(f"{member} has no {partner}")
                continue
            nx, ny0, ny1, nlayer = pin_place(pins[member])
            sx, sy0, sy1, slayer = pin_place(pins[partner])
            if abs(ny1 - height) > TOLERANCE_UM:
                faults.append(f"{member} is not on the north edge (top at {ny1:.3f})")
            if abs(sy0) > TOLERANCE_UM:
                faults.append(f"{partner} is not on the south edge (bottom at {sy0:.3f})")
            if abs(nx - sx) > TOLERANCE_UM or nlayer != slayer:
                faults.append(f"{member} at x {nx:.3f} on {nlayer}, {partner} at x {sx:.3f} on {slayer}")
        status = "ok  " if not faults else "MISS"
        print(f"{status} abstract {name} and {partner_of(name)}: {len(members)} pins"
              + (f", {len(faults)} faults, first: {faults[0]}" if faults else ""))
        misses += faults


# PLACED OR ROUTED TOP
def read_def(path, macro):
    units = None
    tiles = {}
    nets = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                statement = []
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    parse_statement(section, statement, macro, units, tiles, nets)
                    statement = []
    if units is None:
        raise ValueError(f"no UNITS in {path}")
    return tiles, nets


def parse_statement(section, words, macro, units, tiles, nets):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        if words[2] != macro:
            return
        for i, word in enumerate(words):
            if word in ("FIXED", "PLACED", "FIRM", "COVER"):
                tiles[name] = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
        return

    text = " ".join(words)
    terminals = [(inst.replace("\\", ""), pin.replace("\\", ""))
                 for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
    xs = set()
    routes = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]
    for route in routes:
        last_x = None
        for x, _ in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
            last_x = last_x if x == "*" else float(x) / units
            xs.add(last_x)
    for terminal in terminals:
        nets[terminal] = (name, terminals, xs)


def check_column(size, pins, tiles, nets, misses):
    width, _ = size
    column = sorted(tiles.items(), key=lambda item: item[1][1])
    print(f"column: {len(column)} tiles, from {column[0][0] if column else 'none'} at the south end")
    if len(column) < 2:
        misses.append(f"the top holds {len(column)} tiles")
        return
    for name, (_, _, orient) in column:
        if orient != "N":
            misses.append(f"{name} is placed {orient}, not upright")

    north = sorted(name for name in pins if partner_of(name))
    for (lower, (lx, _, _)), (upper, (ux, _, _)) in zip(column, column[1:]):
        faults = []
        for pin in north:
            partner = partner_of(pin)
            x_north = lx + pin_place(pins[pin])[0]
            x_south = ux + pin_place(pins[partner])[0]
            if abs(x_north - x_south) > TOLERANCE_UM:
                faults.append(f"{pin} at x {x_north:.3f}, {partner} at x {x_south:.3f}")
                continue
            net = nets.get((lower, pin))
            if net is None or (upper, partner) not in net[1]:
                faults.append(f"{lower} {pin} is not on one net with {upper} {partner}")
                continue
            if net[2] and any(abs(x - x_north) > TOLERANCE_UM for x in net[2]):
                faults.append(f"net {net[0]} leaves x {x_north:.3f} across the channel")
        status = "ok  " if not faults else "MISS"
        print(f"{status} {lower} north to {upper} south: {len(north)} pins"
              + (f", {len(faults)} faults, first: {faults[0]}" if faults else ""))
        misses += faults
    routed = sum(1 for net in nets.values() if net[2])
    print(f"column: {'routed nets checked for straight wires' if routed else 'no routing in the DEF, wires not checked'}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_match.py TILE.lef TOP.def")
    lef_path, def_path = sys.argv[1:]
    misses = []
    try:
        size, pins = read_lef(lef_path, "iso_tile")
        check_abstract(size, pins, misses)
        tiles, nets = read_def(def_path, "iso_tile")
        check_column(size, pins, tiles, nets, misses)
    except (OSError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"PIN MATCH FAIL: cannot read the inputs: {error}")
        return 1
    if misses:
        print(f"PIN MATCH FAIL: {len(misses)} misses")
        return 1
    print("PIN MATCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
