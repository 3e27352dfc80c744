#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py tile|top PLACED.def CONFIG.mk LEF...

Exits 1 and lists every miss, or prints one line per check that passed.
"""

import re
import sys
from pathlib import Path

# TARGETS
TILE_ASPECT = (3.6, 4.4)        # width over height, about four to one
TILE_UTILIZATION_MAX = 54.0     # final, so placement may not exceed it
ROW_PAIR_UM = 0.54              # heights and channels in whole row pairs
CHANNEL_MAX_UM = 10.0
BAND_UM = 20.0                  # top logic band below tile 0
STRIP_UM = 6.0                  # top clock strip west of the column
TILES = 16
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = {"tile": "M5", "top": "M7"}
PIN_LAYER = "M5"
STRAP_CLEARANCE_UM = 0.04       # M5 spacing between a pin and a supply strap
STRIP_CELLS = ("TIE", "TAPCELL", "BUF", "INV", "CKINV", "CKBUF")
PARTNERS = [("up_in_", "up_out_"), ("dn_out_", "dn_in_"), ("nbr_s_in_", "nbr_n_out_"),
            ("nbr_s_out_", "nbr_n_in_"), ("scan_up_in", "scan_up_out"), ("scan_dn_out", "scan_dn_in")]
WEST_PINS = ("clk", "scan_en", "tile_id")
SPARE = re.compile(r"^spare_g\d+_")  # spare cells, outside the chains until an ECO


def read_config(path):
    """Plain assignments of a make include, continuation lines joined."""
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+|override\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                sizes.setdefault("class:" + name, words[1])
    return sizes


def read_lef_pins(paths):
    """Direction of every pin of every macro, for tracing nets."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
    return pins


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not name:
            continue
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components.append({
            "name": name.replace("\\", ""), "master": master,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
        })

    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 section.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            straps.append((layer, float(width) / units, float(x0) / units, float(y0) / units,
                           float(x0 if x1 == "*" else x1) / units, float(y0 if y1 == "*" else y1) / units))

    connected = {}
    nets = {}
    net_of = {}
    unparsed = []
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    wires = []
    if section:
        for net in section.group(2).split(";")[:-1]:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net):
                connected[(inst.replace("\\", ""), pin)] = True
            wires += re.findall(r"(?:ROUTED|NEW) (M\d)", net)

            # Connections stand before the first property, routing after it.
            head = re.match(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+|$)", net)
            if not head:
                unparsed.append(net.strip()[:80])
                continue
            name = head.group(1).replace("\\", "")
            pairs = [(inst.replace("\\", ""), pin.replace("\\", ""))
                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
            nets[name] = pairs
            for pair in pairs:
                net_of[pair] = name
        if len(nets) + len(unparsed) != int(section.group(1)):
            unparsed.append(f"{len(nets)} nets read of {section.group(1)} declared")
    else:
        unparsed.append("no NETS section")
    return {"die": die, "rows": rows, "pins": pins, "components": components,
            "straps": straps, "connected": connected, "wires": wires,
            "nets": nets, "net_of": net_of, "unparsed_nets": unparsed}


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, label, condition, detail=""):
        if condition:
            print(f"pass  {label}")
        else:
            self.failures.append(f"FAIL  {label}: {detail}")
            print(self.failures[-1])


def layers_within(config, top_layer, checks):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    checks.expect(f"routing layers {low} to {high} lie within M1 to {top_layer}",
                  low in LAYER_ORDER and high in LAYER_ORDER
                  and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high) <= LAYER_ORDER.index(top_layer),
                  f"settings give {low} to {high}")


def check_supply_pins(design, layers, checks):
    supply = {n: p["layer"] for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    checks.expect(f"supply pins {sorted(supply)} only on {' or '.join(layers)}",
                  supply and all(layer in layers for layer in supply.values()), f"{supply}")


def check_scan(design, checks):
    flops = [c for c in design["components"] if re.match(r"(DFF|SDF)", c["master"])]
    plain = [c for c in flops if not c["master"].startswith("SDF")]
    checks.expect(f"all {len(flops)} flops are scan flops", flops and not plain,
                  f"{len(plain)} plain flops, such as {plain[0]['name'] if plain else 'none'} ({plain[0]['master'] if plain else ''})"
                  if plain else "no flops")
    open_enable = [c["name"] for c in flops if c["master"].startswith("SDF")
                   and (c["name"], "SE") not in design["connected"]]
    checks.expect("every scan flop's SE is connected", not open_enable,
                  f"{len(open_enable)} open, such as {open_enable[:1]}")


# SCAN CHAINS
class ChainFault(Exception):
    pass


class Netlist:
    """The placed DEF's nets, with pin directions taken from the LEFs."""

    def __init__(self, design, directions):
        self.masters = {c["name"]: c["master"] for c in design["components"]}
        self.ports = design["pins"]
        self.nets = design["nets"]
        self.net_of = design["net_of"]
        self.directions = directions

    def master(self, inst):
        if inst not in self.masters:
            raise ChainFault(f"{inst} is not a component")
        return self.masters[inst]

    def drives(self, inst, pin):
        if inst == "PIN":
            direction = self.ports.get(pin, {}).get("direction")
            if direction not in ("INPUT", "OUTPUT"):
                raise ChainFault(f"port {pin} has no direction")
            return direction == "INPUT"
        master = self.master(inst)
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise ChainFault(f"pin {pin} of {inst} ({master}) is not in the LEFs")
        return direction == "OUTPUT"

    def output_net(self, inst, pin):
        self.drives(inst, pin)
        return self.net_of.get((inst, pin))

    def driver(self, net):
        sources = [(inst, pin) for inst, pin in self.nets[net] if self.drives(inst, pin)]
        if len(sources) != 1:
            raise ChainFault(f"net {net} has {len(sources)} drivers")
        return sources[0]

    def source(self, inst, pin):
        """The first driver behind an input pin that is not a buffer or
        inverter, with the inversions and the buffers on the way."""
        inversions, passed = 0, []
        while True:
            net = self.net_of.get((inst, pin))
            if net is None:
                raise ChainFault(f"{inst} {pin} is on no net")
            inst, pin = self.driver(net)
            kind = buffer_kind(self.masters.get(inst, ""))
            if inst == "PIN" or kind is None or pin != "Y":
                return inst, pin, inversions, passed
            if inst in passed:
                raise ChainFault(f"buffers loop at {inst}")
            inversions += kind
            passed.append(inst)
            pin = "A"

    def loads(self, net):
        """Chain stops behind a net, through buffers and inverters: scan
        inputs of flops, ports, named selects and tile pins. Functional
        loads are passed over and returned apart, to name them when a
        chain ends in them."""
        stops, others = [], []
        queue, seen = [net], {net}
        while queue:
            for inst, pin in self.nets.get(queue.pop(), []):
                if self.drives(inst, pin):
                    continue
                if inst == "PIN":
                    stops.append(("port", pin, pin))
                    continue
                master = self.master(inst)
                if master.startswith("SDF") and pin == "SI":
                    stops.append(("flop", inst, pin))
                elif buffer_kind(master) is not None and pin == "A":
                    out = self.output_net(inst, "Y")
                    if out is not None and out not in seen:
                        seen.add(out)
                        queue.append(out)
                elif re.fullmatch(r"scan_(turn|out_gate)_\d+", inst):
                    stops.append(("select", inst, pin))
                elif master == "iso_tile" and pin.startswith("scan_"):
                    stops.append(("tile", inst, pin))
                else:
                    others.append(f"{inst} {pin} ({master})")
        return stops, others


def buffer_kind(master):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if re.match(r"(BUF|HB\d)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


def walk_chain(netlist, net, keep, limit):
    """Follow a chain from a net to the port that ends it. keep() picks the
    stops that carry this chain; exactly one must remain behind every net."""
    path, seen = [], set()
    if net is None:
        raise ChainFault("its first pin is on no net")
    while len(path) <= limit:
        stops, others = netlist.loads(net)
        stops = [stop for stop in stops if keep(stop)]
        if len(stops) != 1:
            detail = f"net {net} reaches {len(stops)} chain stops"
            if stops:
                detail += f" ({', '.join(f'{inst} {pin}' for _, inst, pin in stops[:3])})"
            elif others:
                detail += f" and runs into {', '.join(others[:3])}"
            raise ChainFault(detail)
        kind, inst, pin = stops[0]
        path.append(stops[0])
        if kind in ("port", "tile"):
            return path
        if inst in seen:
            raise ChainFault(f"loops back to {inst}")
        seen.add(inst)
        output = "QN" if kind == "flop" else "Y"
        net = netlist.output_net(inst, output)
        if net is None:
            raise ChainFault(f"{output} of {inst} is on no net")
    raise ChainFault(f"longer than {limit} stops")


# Which stops carry a chain. Below the north end a south chain passes its
# select on A1, and in tile 15 on B1, where scan_up_out is left open.
def keep_straight(stop):
    kind, _, pin = stop
    if kind == "port":
        return pin.startswith("scan_")
    return kind != "select" or pin == "A1"


def keep_turned(stop):
    kind, _, pin = stop
    if kind == "port":
        return pin.startswith("scan_") and not pin.startswith("scan_up_out")
    return kind != "select" or pin == "B1"


def keep_top(stop):
    kind, _, pin = stop
    return kind != "port" or pin.startswith("scan_")


def check_flop_cover(netlist, chains, label, checks):
    # Spare flops stay out of the chains until an ECO joins one.
    spares = [name for name, master in netlist.masters.items() if master.startswith("SDF") and SPARE.match(name)]
    flops = [name for name, master in netlist.masters.items() if master.startswith("SDF") and not SPARE.match(name)]
    count = {name: 0 for name in flops}
    for path in chains:
        for kind, inst, _ in path:
            if kind == "flop":
                count[inst] = count.get(inst, 0) + 1
    missing = [name for name, n in count.items() if n == 0]
    doubled = [name for name, n in count.items() if n > 1]
    checks.expect(f"all {len(flops)} scan flops on exactly one {label}, {len(spares)} spare flops on none",
                  flops and not missing and not doubled and not [name for name in spares if count.get(name)],
                  f"{len(missing)} on none, such as {missing[:2]}; {len(doubled)} on more, such as {doubled[:2]}")


def check_lengths(lengths, label, checks):
    if not lengths:
        checks.expect(f"{label} lengths", False, "no chain traced")
        return
    low, high = min(lengths.values()), max(lengths.values())
    checks.expect(f"{len(lengths)} {label}s of {low} to {high} flops, within one of each other", high - low <= 1,
                  f"{lengths}")


def check_parsed(design, netlist, checks):
    checks.expect(f"{len(netlist.nets)} nets read", not design["unparsed_nets"],
                  f"{len(design['unparsed_nets'])} unread, such as {design['unparsed_nets'][:1]}")


def described(inst, pin, inversions, passed):
    text = "port " + pin if inst == "PIN" else f"{inst} {pin}"
    return text + (f" through {', '.join(passed)}" if passed else "") + (" inverted" if inversions % 2 else "")


def flop_count(path):
    return sum(kind == "flop" for kind, _, _ in path)


def check_tile_chains(design, directions, checks):
    netlist = Netlist(design, directions)
    check_parsed(design, netlist, checks)
    limit = len(netlist.masters)

    # Chains of a tile below the north end
    paths, lengths, faults = {}, {}, {}
    for direction in ("up", "dn"):
        for i in range(8):
            name, start, end = f"{direction}{i}", f"scan_{direction}_in[{i}]", f"scan_{direction}_out[{i}]"
            selects = [f"scan_turn_{i}"] if direction == "dn" else []
            try:
                path = walk_chain(netlist, netlist.net_of.get(("PIN", start)), keep_straight, limit)
                passed = [inst for kind, inst, _ in path if kind == "select"]
                if path[-1][1] != end:
                    raise ChainFault(f"ends at {path[-1][1]}")
                if passed != selects:
                    raise ChainFault(f"passes the selects {passed}, not {selects}")
                paths[name] = path
                lengths[name] = flop_count(path)
            except ChainFault as fault:
                faults[name] = f"{start} to {end}: {fault}"
    checks.expect("16 chains trace from scan_up_in and scan_dn_in to their own outputs", not faults,
                  "; ".join(f"{name} {text}" for name, text in faults.items()))
    check_lengths(lengths, "tile chain", checks)
    check_flop_cover(netlist, paths.values(), "tile chain", checks)

    # Turned chains of tile 15, where scan_up_out is left open
    turned, faults = {}, {}
    for i in range(8):
        try:
            path = walk_chain(netlist, netlist.net_of.get(("PIN", f"scan_up_in[{i}]")), keep_turned, limit)
            passed = [inst for kind, inst, _ in path if kind == "select"]
            if path[-1][1] != f"scan_dn_out[{i}]":
                raise ChainFault(f"ends at {path[-1][1]}")
            if passed != [f"scan_turn_{i}"]:
                raise ChainFault(f"passes the selects {passed}, not scan_turn_{i}")
            flops = [inst for kind, inst, _ in path if kind == "flop"]
            parts = [inst for name in (f"up{i}", f"dn{i}") for kind, inst, _ in paths.get(name, []) if kind == "flop"]
            if flops != parts:
                raise ChainFault(f"holds {len(flops)} flops, not the {len(parts)} of up{i} and dn{i} in turn")
            turned[f"up{i}dn{i}"] = len(flops)
        except ChainFault as fault:
            faults[f"up{i}dn{i}"] = str(fault)
    span = f"{min(turned.values())} to {max(turned.values())} flops" if turned else "none traced"
    checks.expect(f"8 chains turned in tile 15 trace from scan_up_in to scan_dn_out ({span})", not faults,
                  "; ".join(f"{name} {text}" for name, text in faults.items()))

    # Turn selects and their decode of tile_id
    faults = []
    try:
        decode = netlist.master("scan_turn_decode")
        inverter = netlist.master("scan_turn_inverter")
        if not decode.startswith("AND4") or buffer_kind(inverter) != 1:
            faults.append(f"decode is {decode} and inverter {inverter}")
        bits = []
        for pin in ("A", "B", "C", "D"):
            inst, port, inversions, passed = netlist.source("scan_turn_decode", pin)
            bits.append(port if inst == "PIN" and inversions % 2 == 0 else described(inst, port, inversions, passed))
        if sorted(bits) != [f"tile_id[{bit}]" for bit in range(4)]:
            faults.append(f"decode takes {bits}")
        source = netlist.source("scan_turn_inverter", "A")
        if source[:2] != ("scan_turn_decode", "Y") or source[2] % 2:
            faults.append(f"inverter takes {described(*source)}")
        for i in range(8):
            select = f"scan_turn_{i}"
            if not netlist.master(select).startswith("AO22"):
                faults.append(f"{select} is {netlist.master(select)}")
            source = netlist.source(select, "B2")
            if source[:2] != ("scan_turn_decode", "Y") or source[2] % 2:
                faults.append(f"{select} B2 takes {described(*source)}")
            source = netlist.source(select, "A2")
            if source[:2] != ("scan_turn_decode", "Y") or "scan_turn_inverter" not in source[3] or source[2] % 2 == 0:
                faults.append(f"{select} A2 takes {described(*source)}")
    except ChainFault as fault:
        faults.append(str(fault))
    checks.expect("AND4 decode of tile_id[3:0] drives B2 and its inverter A2 of the 8 selects", not faults,
                  "; ".join(faults[:4]))


def check_top_chains(design, directions, checks):
    netlist = Netlist(design, directions)
    check_parsed(design, netlist, checks)
    tiles = {}
    for name, master in netlist.masters.items():
        index = re.search(r"\[(\d+)\]", name)
        if master == "iso_tile" and index:
            tiles[int(index.group(1))] = name
    if sorted(tiles) != list(range(TILES)):
        checks.expect("tiles for the scan chains", False, f"tiles {sorted(tiles)}")
        return

    # Block ports to tile 0, and the column
    faults = []
    for i in range(8):
        try:
            source = netlist.source(tiles[0], f"scan_up_in[{i}]")
            if source[:2] != ("PIN", f"scan_in[{i}]") or source[2] % 2:
                faults.append(f"tile 0 scan_up_in[{i}] comes from {described(*source)}")
        except ChainFault as fault:
            faults.append(str(fault))
    checks.expect("scan_in[i] reaches tile 0's scan_up_in[i] through buffers", not faults, "; ".join(faults[:4]))

    faults = []
    for k in range(TILES - 1):
        for i in range(8):
            for lower, upper in ((f"scan_up_out[{i}]", f"scan_up_in[{i}]"), (f"scan_dn_in[{i}]", f"scan_dn_out[{i}]")):
                net = netlist.net_of.get((tiles[k], lower))
                if net is None or net != netlist.net_of.get((tiles[k + 1], upper)):
                    faults.append(f"tile {k} {lower} and tile {k + 1} {upper}")
    checks.expect(f"{(TILES - 1) * 16} scan pin pairs of adjacent tiles share their nets", not faults,
                  f"{len(faults)} apart, such as {faults[:3]}")

    faults = []
    north = tiles[TILES - 1]
    for i in range(8):
        try:
            source = netlist.source(north, f"scan_dn_in[{i}]")
            if source[0] == "PIN" or not netlist.master(source[0]).startswith("TIELO") or source[2] % 2:
                faults.append(f"scan_dn_in[{i}] comes from {described(*source)}")
            net = netlist.net_of.get((north, f"scan_up_out[{i}]"))
            if net is not None:
                loads = [f"{inst} {pin}" for inst, pin in netlist.nets[net] if not netlist.drives(inst, pin)]
                if loads:
                    faults.append(f"scan_up_out[{i}] drives {loads[:2]}")
        except ChainFault as fault:
            faults.append(str(fault))
    checks.expect(f"tile {TILES - 1} has scan_dn_in tied low and scan_up_out open", not faults, "; ".join(faults[:4]))

    # The top's flops behind tile 0, then the AND gate with scan_en
    paths, lengths, faults = {}, {}, {}
    for i in range(8):
        gate = f"scan_out_gate_{i}"
        try:
            path = walk_chain(netlist, netlist.net_of.get((tiles[0], f"scan_dn_out[{i}]")), keep_top,
                              len(netlist.masters))
            kinds = [kind for kind, _, _ in path]
            if path[-1] != ("port", f"scan_out[{i}]", f"scan_out[{i}]"):
                raise ChainFault(f"ends at {path[-1][1]} {path[-1][2]}")
            if kinds[-2:] != ["select", "port"] or path[-2][1] != gate or "select" in kinds[:-2]:
                passed = [inst for kind, inst, _ in path if kind == "select"]
                raise ChainFault(f"reaches the port through {passed}, not {gate}")
            if not netlist.master(gate).startswith("AND2"):
                raise ChainFault(f"{gate} is {netlist.master(gate)}")
            other = {"A": "B", "B": "A"}.get(path[-2][2])
            if other is None:
                raise ChainFault(f"enters {gate} on {path[-2][2]}")
            source = netlist.source(gate, other)
            if source[:2] != ("PIN", "scan_en") or source[2] % 2:
                raise ChainFault(f"{gate} {other} comes from {described(*source)}, not scan_en")
            paths[i] = path
            lengths[f"scan_out[{i}]"] = flop_count(path)
        except ChainFault as fault:
            faults[i] = str(fault)
    checks.expect("8 chains from tile 0's scan_dn_out through the top's flops and the scan_en gates to scan_out",
                  not faults, "; ".join(f"chain {i}: {text}" for i, text in faults.items()))
    check_lengths(lengths, "top share", checks)
    check_flop_cover(netlist, paths.values(), "chain", checks)


def check_tile(design, config, sizes, directions, checks):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    checks.expect(f"tile is {width:.3f} x {height:.3f} um, about four times as wide as tall ({aspect:.2f})",
                  TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1])
    pairs = height / ROW_PAIR_UM
    checks.expect(f"tile height {height:.3f} um is a multiple of {ROW_PAIR_UM} um", abs(pairs - round(pairs)) < 1e-6)

    row_area = sum(length * 0.27 for _, _, length in design["rows"])
    cell_area = 0.0
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            checks.expect(f"cell {component['master']} is known", False, "missing from the LEFs")
            return
        if not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += size[0] * size[1]
    utilization = 100.0 * cell_area / row_area
    checks.expect(f"utilization {utilization:.1f}% is at most {TILE_UTILIZATION_MAX}%",
                  utilization <= TILE_UTILIZATION_MAX)

    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    south = {n for n in pins if any(n.startswith(s) for s, _ in PARTNERS)}
    north = {n for n in pins if any(n.startswith(p) for _, p in PARTNERS)}
    west = {n for n in pins if n.startswith(WEST_PINS)}
    checks.expect(f"{len(south)} south and {len(north)} north pins, 261 each", len(south) == len(north) == 261)
    checks.expect("every pin belongs to an edge", south | north | west == set(pins),
                  f"{sorted(set(pins) - south - north - west)[:3]}")

    wrong_edge = [n for n in south if pins[n]["y"] is None or pins[n]["y"] > 1.0]
    wrong_edge += [n for n in north if pins[n]["y"] is None or pins[n]["y"] < height - 1.0]
    wrong_edge += [n for n in west if pins[n]["x"] is None or pins[n]["x"] > 1.0
                   or abs(pins[n]["y"] - height / 2) > 0.1 * height]
    checks.expect("south, north and west pins sit on their edges (west near mid-height)", not wrong_edge,
                  f"{len(wrong_edge)} misplaced, such as {sorted(wrong_edge)[:3]}")

    unmatched = []
    for name in south:
        prefix, partner_prefix = next((s, p) for s, p in PARTNERS if name.startswith(s))
        partner = pins.get(partner_prefix + name[len(prefix):])
        pin = pins[name]
        if (partner is None or partner["x"] is None or pin["x"] is None
                or abs(partner["x"] - pin["x"]) > 1e-6 or partner["layer"] != pin["layer"]
                or pin["layer"] != PIN_LAYER):
            unmatched.append(name)
    checks.expect(f"every south pin has its north partner at the same x on {PIN_LAYER}", not unmatched,
                  f"{len(unmatched)} unmatched, such as {sorted(unmatched)[:3]}")

    check_supply_pins(design, (PIN_LAYER,), checks)
    straps = [s for s in design["straps"] if s[0] == PIN_LAYER]
    checks.expect(f"{PIN_LAYER} supply straps exist", bool(straps))
    blocked = []
    for name in south | north:
        x = pins[name]["x"]
        for _, strap_width, sx0, _, sx1, _ in straps:
            left, right = min(sx0, sx1) - strap_width / 2, max(sx0, sx1) + strap_width / 2
            if left - STRAP_CLEARANCE_UM - 0.012 < x < right + STRAP_CLEARANCE_UM + 0.012:
                blocked.append(name)
                break
    checks.expect("edge pins keep clear of the supply straps", not blocked,
                  f"{len(blocked)} too close, such as {sorted(blocked)[:3]}")

    layers_within(config, TOP_LAYER["tile"], checks)
    high = [w for w in design["wires"] if LAYER_ORDER.index(w) > LAYER_ORDER.index(TOP_LAYER["tile"])]
    checks.expect("no signal wire above M5", not high, f"{len(high)} segments")
    check_scan(design, checks)
    check_tile_chains(design, directions, checks)


def check_top(design, config, sizes, directions, checks):
    x0, y0, x1, y1 = design["die"]
    tiles = sorted((c for c in design["components"] if c["master"] == "iso_tile"),
                   key=lambda c: int(re.search(r"\[(\d+)\]", c["name"]).group(1)))
    checks.expect(f"{len(tiles)} tiles placed", len(tiles) == TILES and all(t["x"] is not None for t in tiles))
    if len(tiles) != TILES:
        return
    tile_width, tile_height = sizes["iso_tile"]
    checks.expect("tiles upright, in one column", all(t["orient"] == "N" for t in tiles)
                  and len({t["x"] for t in tiles}) == 1)
    order = [t["y"] for t in tiles]
    checks.expect("tile 0 at the south, the rest in order", order == sorted(order))
    channels = [b - a - tile_height for a, b in zip(order, order[1:])]
    bad = [c for c in channels if c <= 0 or c > CHANNEL_MAX_UM or abs(c / ROW_PAIR_UM - round(c / ROW_PAIR_UM)) > 1e-6]
    checks.expect(f"channels of {min(channels):.2f} to {max(channels):.2f} um, at most {CHANNEL_MAX_UM} um in row pairs",
                  not bad, f"{bad[:3]}")

    column_x0 = tiles[0]["x"]
    column_x1 = column_x0 + tile_width
    cells = [c for c in design["components"] if c["master"] != "iso_tile" and c["x"] is not None]
    inside = []
    for cell in cells:
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        if cell["x"] + width > column_x0 and cell["x"] < column_x1 and cell["y"] + height > order[0]:
            inside.append(cell["name"])
    checks.expect("no cell in the column or its channels", not inside,
                  f"{len(inside)}, such as {inside[:3]}")

    band_top = max((c["y"] + sizes.get(c["master"], (0, 0))[1] for c in cells if c["x"] >= column_x0), default=0.0)
    checks.expect(f"logic band under tile 0 is about {BAND_UM:.0f} um ({order[0] - y0:.2f} um to tile 0)",
                  band_top <= order[0] and abs(order[0] - y0 - BAND_UM) < 2.0)
    strip = column_x0 - x0
    checks.expect(f"clock strip is about {STRIP_UM:.0f} um wide ({strip:.2f} um)", abs(strip - STRIP_UM) < 1.5)
    foreign = [c["name"] for c in cells if c["x"] < column_x0 and c["y"] >= order[0]
               and not c["master"].startswith(STRIP_CELLS)]
    checks.expect("the clock strip holds only ties, taps and buffers", not foreign,
                  f"{len(foreign)}, such as {foreign[:3]}")

    pins = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    off_south = [n for n, p in pins.items() if p["y"] is None or p["y"] > 1.0]
    checks.expect(f"all {len(pins)} block ports on the south edge", not off_south,
                  f"{len(off_south)} elsewhere, such as {sorted(off_south)[:3]}")
    check_supply_pins(design, ("M8", "M9"), checks)

    layers_within(config, TOP_LAYER["top"], checks)
    high = [w for w in design["wires"] if LAYER_ORDER.index(w) > LAYER_ORDER.index(TOP_LAYER["top"])]
    checks.expect("no signal wire on M8 or M9", not high, f"{len(high)} segments")
    check_scan(design, checks)
    check_top_chains(design, directions, checks)


def main(argv):
    if len(argv) < 5 or argv[1] not in ("tile", "top"):
        print(__doc__)
        return 2
    level, def_path, config_path, lefs = argv[1], argv[2], argv[3], argv[4:]
    design = read_def(def_path)
    config = read_config(config_path)
    sizes = read_lef_sizes(lefs)
    directions = read_lef_pins(lefs)
    checks = Checks()
    (check_tile if level == "tile" else check_top)(design, config, sizes, directions, checks)
    if checks.failures:
        print(f"{len(checks.failures)} floorplan checks failed for {def_path}")
        return 1
    print(f"floorplan checks passed for {def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
