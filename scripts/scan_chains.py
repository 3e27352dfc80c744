#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

NONINVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
# The AND gates with scan_en at the block's scan outputs, which the layout
# names so; a chain passes either input unchanged while scan_en is high,
# since timing repair may swap the two.
OUTPUT_GATE = "scan_out_gate_"
# The selects at the head of each south chain of a tile (AO22), which pass
# A1 where A2 is high and B1 where B2 is high. Their selects are decided by
# the tile's tie inputs (tile_id), evaluated for each tile instance.
TURN_SELECT = re.compile(r"^scan_turn_\d+$")  # a select that is not constant passes nothing
SPARE = re.compile(r"^\\?spare_g\d+_")  # spare cells, outside every chain until an ECO
SELECT_PAIRS = (("A1", "A2"), ("B1", "B2"))
SELECTS = ("A1", "A2", "B1", "B2")
TIES = {"TIEHI": "1", "TIELO": "0"}
GATES = [(re.compile(r"^(BUF|HB)"), lambda v: v[0]), (re.compile(r"^INV"), lambda v: not v[0]),
         (re.compile(r"^AND\d"), all), (re.compile(r"^NAND\d"), lambda v: not all(v)),
         (re.compile(r"^OR\d"), any), (re.compile(r"^NOR\d"), lambda v: not any(v))]


# NETLIST
def read_modules(paths):
    """Ports, port widths and instances of every module in the netlists."""
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S):
            module = {"ports": {}, "instances": []}
            for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
                high = int(width[1:].split(":")[0]) if width else None
                for port in names.split(","):
                    module["ports"][port.strip()] = (direction, high)
            for cell, instance, pins in re.findall(
                    r"^\s*([A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((\s*\..*?)\);", body, re.S | re.M):
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                    connections[pin] = net.strip()
                module["instances"].append((cell, instance, connections))
            modules[name] = module
    return modules


def bits(expression, width):
    """Bit nets of a connection, least significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return list(reversed(parts))
    if width is None:
        return [expression]
    return [f"{expression}[{i}]" for i in range(width + 1)]


def normalize(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


# CONSTANTS
def drivers(module):
    """The cell and connections that drive each net of a module through Y."""
    if "drivers" in module:
        return module["drivers"]
    found = module["drivers"] = {}
    for cell, instance, connections in module["instances"]:
        for pin in ("Y", "H", "L"):
            if pin in connections:
                found[normalize(connections[pin])] = (cell, connections)
    return found


def value(module, driven, net, constants, depth=0):
    """The constant value of a net from tie cells, literals, the constant
    inputs given and simple gates, or None where it is not constant."""
    net = normalize(net)
    if net in constants:
        return constants[net]
    literal = re.fullmatch(r"\d*'[bh]([01])", net)
    if literal:
        return literal.group(1) == "1"
    if net not in driven or depth > 32:
        return None
    cell, connections = driven[net]
    for prefix, level in TIES.items():
        if cell.startswith(prefix):
            return level == "1"
    for pattern, function in GATES:
        if pattern.match(cell):
            inputs = [value(module, driven, connections[pin], constants, depth + 1)
                      for pin in sorted(connections) if pin not in ("Y", "VDD", "VSS")]
            if None in inputs or not inputs:
                return None
            return bool(function(inputs))
    return None


def open_selects(modules, name, constants):
    """The data pins of the module's turn selects that its constant inputs
    open, as (instance, pin) pairs."""
    driven = drivers(modules[name])
    opened = []
    for cell, instance, connections in modules[name]["instances"]:
        if TURN_SELECT.match(normalize(instance)):
            # Timing repair may swap the two inputs of a pair, so the data
            # pin is the one whose partner is the constant.
            for pair in SELECT_PAIRS:
                levels = [value(modules[name], driven, connections.get(pin, ""), constants) for pin in pair]
                for data, select in ((0, 1), (1, 0)):
                    if levels[select] is True and levels[data] is None:
                        opened.append((normalize(instance), pair[data]))
    return tuple(sorted(opened))


class Graph:
    """Scan edges of one module: net to net through SI, buffers and inverters,
    and through the turn select pins that are open."""

    def __init__(self, modules, name, opened):
        self.modules = modules
        self.name = name
        self.loads = {}
        for cell, instance, connections in modules[name]["instances"]:
            if TURN_SELECT.match(normalize(instance)):
                for pin in SELECTS:
                    if (normalize(instance), pin) in opened:
                        self.loads.setdefault(normalize(connections[pin]), []).append(
                            ("cell", cell, instance, connections, pin))
                continue
            for pin, net in connections.items():
                if cell in modules:
                    direction, high = modules[cell]["ports"].get(pin, ("input", None))
                    if direction != "input":
                        continue
                    for index, bit in enumerate(bits(net, high)):
                        port = pin if high is None else f"{pin}[{index}]"
                        self.loads.setdefault(normalize(bit), []).append(("block", cell, instance, connections, port))
                elif (pin == "SI" or (pin == "A" and (NONINVERTING.match(cell) or INVERTING.match(cell)))
                      or (pin in ("A", "B") and normalize(instance).startswith(OUTPUT_GATE))):
                    self.loads.setdefault(normalize(net), []).append(("cell", cell, instance, connections, pin))


def output_net(modules, cell, connections, port):
    """The net that a block instance's output port drives."""
    base = re.sub(r"\[\d+\]$", "", port)
    index = int(re.search(r"\[(\d+)\]$", port).group(1)) if base != port else 0
    high = modules[cell]["ports"][base][1]
    if base not in connections:
        return None
    return normalize(bits(connections[base], high)[index])


def instance_constants(modules, parent, driven, cell, connections):
    """Input port bits of a block instance that the parent ties."""
    constants = {}
    for port, (direction, high) in modules[cell]["ports"].items():
        if direction != "input" or port not in connections:
            continue
        for index, bit in enumerate(bits(connections[port], high)):
            level = value(parent, driven, bit, {})
            if level is not None:
                constants[port if high is None else f"{port}[{index}]"] = level
    return constants


def reach(modules, graphs, known, module, start, constants=None):
    """Output ports of module that scan edges reach from net start, each
    with the flops and inversions on the way."""
    opened = open_selects(modules, module, constants or {})
    key = (module, start, opened)
    if key in known:
        return known[key]
    if key[::2] not in graphs:
        graphs[key[::2]] = Graph(modules, module, opened)
    graph = graphs[key[::2]]
    outputs = {port for port, (direction, _) in expand_ports(modules[module]) if direction == "output"}
    found = {}
    queue = deque([(normalize(start), 0, 0)])
    seen = set()
    driven = drivers(modules[module])
    while queue:
        net, flops, inversions = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.setdefault(net, (flops, inversions))
        for kind, cell, instance, connections, pin in graph.loads.get(net, []):
            if kind == "block":
                inner = instance_constants(modules, modules[module], driven, cell, connections)
                for port, (inner_flops, inner_inversions) in reach(modules, graphs, known, cell, pin, inner).items():
                    port_net = output_net(modules, cell, connections, port)
                    if port_net:
                        queue.append((port_net, flops + inner_flops, inversions + inner_inversions))
            elif pin == "SI":
                out = connections.get("QN") or connections.get("Q")
                if out:
                    queue.append((normalize(out), flops + 1, inversions + ("QN" in connections)))
            else:
                out = connections.get("Y")
                if out:
                    queue.append((normalize(out), flops, inversions + bool(INVERTING.match(cell))))
    known[key] = found
    return found


def expand_ports(module):
    for port, (direction, high) in module["ports"].items():
        if high is None:
            yield port, (direction, None)
        else:
            for index in range(high + 1):
                yield f"{port}[{index}]", (direction, None)


# STITCHING RECORD
def read_record(path):
    """Chains of the tile as stitched, each with the tie inputs under which
    it runs (such as tile_id=15 for the turned chains)."""
    record = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                condition = dict(word.split("=") for word in words[5:])
                record[(words[1], words[2])] = (int(words[3]), int(words[4]), condition)
    return record


def port_constants(modules, tile, condition):
    """A condition such as tile_id=15 as the bit values of the tile's ports."""
    constants = {}
    for port, number in condition.items():
        direction, high = modules[tile]["ports"][port]
        for index in range(high + 1):
            constants[f"{port}[{index}]"] = bool(int(number) >> index & 1)
    return constants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--record", help="the tile's stitching record, when it exists")
    parser.add_argument("--plusargs", required=True, help="chain lengths and inversions for the scan testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    misses = 0
    try:
        modules = read_modules(options.netlists)
        top = modules[options.top]
        modules[options.tile]
    except (OSError, KeyError) as error:
        print(f"SCAN CHAINS FAIL: cannot read the netlists: {error}")
        return 1
    graphs = {}
    known = {}

    # Tile chains against the stitching record.
    if options.record:
        try:
            record = read_record(options.record)
        except (OSError, IndexError, ValueError) as error:
            print(f"SCAN CHAINS FAIL: cannot read {options.record}: {error}")
            return 1
        for (start, end), (length, inverted, condition) in sorted(record.items()):
            try:
                constants = port_constants(modules, options.tile, condition)
            except (KeyError, ValueError, TypeError) as error:
                print(f"SCAN CHAINS FAIL: cannot read the condition {condition} of {start}: {error}")
                return 1
            found = reach(modules, graphs, known, options.tile, start, constants).get(end)
            traced = (found[0], found[1] % 2) if found else None
            ok = traced == (length, inverted)
            misses += not ok
            print(f"{'ok  ' if ok else 'MISS'} tile chain {start} to {end}: record {length} flops, "
                  f"{'inverting' if inverted else 'not inverting'}; netlist "
                  + (f"{traced[0]} flops, {'inverting' if traced[1] else 'not inverting'}" if traced else "no path"))
    else:
        print("info no stitching record: tile chains from the netlist alone")

    # Block chains.
    inputs = sorted((p for p, (d, _) in expand_ports(top) if d == "input" and p.startswith("scan_in[")),
                    key=lambda p: int(re.search(r"\d+", p).group()))
    lines = []
    for port in inputs:
        index = int(re.search(r"\d+", port).group())
        found = reach(modules, graphs, known, options.top, port).get(f"scan_out[{index}]")
        if not found:
            print(f"MISS block chain {index}: no path from {port} to scan_out[{index}]")
            misses += 1
            continue
        length, inversions = found
        print(f"ok   block chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        lines.append(f"+chain_length{index}={length} +chain_invert{index}={inversions % 2}")
    if not inputs:
        print("MISS no scan_in ports on the top")
        misses += 1
    if misses:
        print(f"SCAN CHAINS FAIL: {misses} misses")
        return 1
    # Every scan flop of the block lies on one chain: a second tile that
    # turned its chains would shorten them all and still give 8 paths.
    # Spare flops stay out of the chains until an ECO joins one.
    counts = {name: sum(1 for cell, instance, _ in module["instances"]
                        if cell.startswith("SDFH") and not SPARE.match(instance))
              for name, module in modules.items()}
    spares = {name: sum(1 for cell, instance, _ in module["instances"]
                        if cell.startswith("SDFH") and SPARE.match(instance))
              for name, module in modules.items()}
    flops = counts[options.top] + sum(counts[cell] for cell, _, _ in top["instances"] if cell in modules)
    chained = sum(int(re.search(r"chain_length\d+=(\d+)", line).group(1)) for line in lines)
    if chained != flops:
        print(f"MISS the block chains hold {chained} flops of the block's {flops} scan flops")
        misses += 1
    else:
        unscanned = spares[options.top] + sum(spares[cell] for cell, _, _ in top["instances"] if cell in modules)
        print(f"ok   the block chains hold all {flops} scan flops of the block; {unscanned} spare flops unscanned")
    if misses:
        print(f"SCAN CHAINS FAIL: {misses} misses")
        return 1
    with open(options.plusargs, "w") as sink:
        sink.write(f"+chains={len(lines)}\n" + "\n".join(lines) + "\n")
    print(f"SCAN CHAINS PASS: {len(lines)} block chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
