#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

NONINVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
# The AND gates with scan_en at the block's scan outputs, which the layout
# names so; a chain passes their A input unchanged while scan_en is high.
OUTPUT_GATE = "scan_out_gate_"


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


class Graph:
    """Scan edges of one module: net to net through SI, buffers and inverters."""

    def __init__(self, modules, name):
        self.modules = modules
        self.name = name
        self.loads = {}
        for cell, instance, connections in modules[name]["instances"]:
            for pin, net in connections.items():
                if cell in modules:
                    direction, high = modules[cell]["ports"].get(pin, ("input", None))
                    if direction != "input":
                        continue
                    for index, bit in enumerate(bits(net, high)):
                        port = pin if high is None else f"{pin}[{index}]"
                        self.loads.setdefault(normalize(bit), []).append(("block", cell, instance, connections, port))
                elif pin == "SI" or (pin == "A" and (NONINVERTING.match(cell) or INVERTING.match(cell)
                                                     or normalize(instance).startswith(OUTPUT_GATE))):
                    self.loads.setdefault(normalize(net), []).append(("cell", cell, instance, connections, pin))


def output_net(modules, cell, connections, port):
    """The net that a block instance's output port drives."""
    base = re.sub(r"\[\d+\]$", "", port)
    index = int(re.search(r"\[(\d+)\]$", port).group(1)) if base != port else 0
    high = modules[cell]["ports"][base][1]
    if base not in connections:
        return None
    return normalize(bits(connections[base], high)[index])


def reach(modules, graphs, known, module, start):
    """Output ports of module that scan edges reach from net start, each
    with the flops and inversions on the way."""
    if (module, start) in known:
        return known[(module, start)]
    graph = graphs.setdefault(module, Graph(modules, module))
    outputs = {port for port, (direction, _) in expand_ports(modules[module]) if direction == "output"}
    found = {}
    queue = deque([(normalize(start), 0, 0)])
    seen = set()
    while queue:
        net, flops, inversions = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.setdefault(net, (flops, inversions))
        for kind, cell, instance, connections, pin in graph.loads.get(net, []):
            if kind == "block":
                for port, (inner_flops, inner_inversions) in reach(modules, graphs, known, cell, pin).items():
                    driven = output_net(modules, cell, connections, port)
                    if driven:
                        queue.append((driven, flops + inner_flops, inversions + inner_inversions))
            elif pin == "SI":
                out = connections.get("QN") or connections.get("Q")
                if out:
                    queue.append((normalize(out), flops + 1, inversions + ("QN" in connections)))
            else:
                out = connections.get("Y")
                if out:
                    queue.append((normalize(out), flops, inversions + bool(INVERTING.match(cell))))
    known[(module, start)] = found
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
    record = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                record[(words[1], words[2])] = (int(words[3]), int(words[4]))
    return record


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
        for (start, end), (length, inverted) in sorted(record.items()):
            found = reach(modules, graphs, known, options.tile, start).get(end)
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
    with open(options.plusargs, "w") as sink:
        sink.write(f"+chains={len(lines)}\n" + "\n".join(lines) + "\n")
    print(f"SCAN CHAINS PASS: {len(lines)} block chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
