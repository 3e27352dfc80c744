#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

UNITS = ("time_unit", "capacitive_load_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
         "leakage_power_unit")
CORNER = ("nom_process", "nom_voltage", "nom_temperature")
TOLERANCE = 1e-6


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the Liberty file ends inside a statement")
        token = stream[position]
        if expected and token != expected:
            raise ValueError(f"'{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = []
                while stream[position] not in (";", "}") and not (
                        position + 1 < len(stream) and stream[position + 1] in (":", "(")
                        and value):
                    value.append(take())
                if stream[position] == ";":
                    take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif stream[position] == "(":
                args = arguments()
                if stream[position] == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.complex.append((name, args))
            else:
                raise ValueError(f"unparsed Liberty statement at '{name}'")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if kind != "library":
        raise ValueError(f"the file holds a '{kind}' group, not a library")
    return library


def read_text(path, header_only=False):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        if not header_only:
            return source.read()
        lines = []
        for line in source:
            if re.match(r"\s*cell\s*\(", line):
                break
            lines.append(line)
        return "".join(lines) + "}\n"


def unit(value):
    return re.sub(r"[\s\"(),]", "", value).lower()


def library_facts(library):
    facts = {name: library.attributes.get(name) for name in CORNER}
    for name in UNITS:
        facts[name] = library.attributes.get(name)
    for name, args in library.complex:
        if name == "capacitive_load_unit":
            facts[name] = "".join(args)
        elif name == "voltage_map" and args and args[0] == "VDD":
            facts["VDD"] = args[1]
    return facts


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


# KIT CORNER
def kit_corner(corner, paths, misses):
    """The corner and units that every kit library of the corner states."""
    stated = None
    for path in paths:
        facts = library_facts(parse(read_text(path, header_only=True)))
        values = tuple(number(facts[name]) for name in CORNER + ("VDD",))
        if None in values:
            misses.append(f"{corner}: {path} states no full corner")
            continue
        if stated is None:
            stated = (values, facts)
        elif any(abs(a - b) > TOLERANCE for a, b in zip(values, stated[0])):
            misses.append(f"{corner}: kit libraries disagree, {path} gives {values}")
    if stated is None:
        raise ValueError(f"no kit library states the {corner} corner")
    return stated


# TILE NETLIST
def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    if not ports:
        raise ValueError(f"module {top} has no ports in {path}")
    return ports


def liberty_ports(library, cell_name):
    cells = [group for group in library.groups if group.kind == "cell" and group.args[:1] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    types = {group.args[0]: group.attributes for group in library.groups if group.kind == "type"}
    ports = {}
    for group in cells[0].groups:
        name = group.args[0] if group.args else None
        if group.kind == "pin":
            ports[name] = (group.attributes.get("direction"), None)
        elif group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"bus {name} has no type")
            bits = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            if int(bus_type["bit_width"]) != abs(bits[0] - bits[1]) + 1:
                raise ValueError(f"bus type of {name} gives a width unlike its range")
            ports[name] = (group.attributes.get("direction"), bits)
    return ports


# CHECKS
def check_model(corner, path, kit, netlist, top, misses):
    library = parse(read_text(path))
    facts = library_facts(library)
    kit_values, kit_facts = kit
    found = []
    for name, expected in zip(CORNER + ("VDD",), kit_values):
        value = number(facts.get(name))
        found.append(f"{name} {facts.get(name)}")
        if value is None or abs(value - expected) > TOLERANCE:
            misses.append(f"{corner}: {name} is {facts.get(name)}, the kit's {corner} libraries give {expected:g}")
    for name in ("time_unit", "capacitive_load_unit"):
        if unit(facts.get(name) or "") != unit(kit_facts.get(name) or ""):
            misses.append(f"{corner}: {name} {facts.get(name)}, the kit's {kit_facts.get(name)}")

    ports = liberty_ports(library, top)
    faults = []
    for name in sorted(set(netlist) | set(ports)):
        if name not in ports:
            faults.append(f"{name} is a netlist port without a pin")
        elif name not in netlist:
            faults.append(f"{name} is a pin without a netlist port")
        elif ports[name] != netlist[name]:
            faults.append(f"{name} is {ports[name]} in the model, {netlist[name]} in the netlist")
    misses += [f"{corner}: {fault}" for fault in faults]
    buses = sum(1 for _, bits in ports.values() if bits)
    status = "ok  " if not faults and not any(m.startswith(f"{corner}:") for m in misses) else "MISS"
    print(f"{status} {corner} {path}: {', '.join(found)}; {len(ports)} pins and buses ({buses} buses) "
          f"against {len(netlist)} netlist ports")
    return {name: facts.get(name) for name in UNITS}


def main():
    parser = argparse.ArgumentParser(description="Tile Liberty models against the kit's corners and the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME MODEL", "KIT"),
                        help="corner name, the tile model, then the kit's libraries of that corner")
    options = parser.parse_args()

    misses = []
    units = {}
    try:
        netlist = netlist_ports(options.netlist, options.top)
        for corner, model, *kit_paths in options.corner:
            if not kit_paths:
                raise ValueError(f"{corner} has no kit library")
            kit = kit_corner(corner, kit_paths, misses)
            units[corner] = check_model(corner, model, kit, netlist, options.top, misses)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"LIBERTY CHECK FAIL: cannot read the inputs: {error}")
        return 1

    first = next(iter(units.values()))
    for corner, stated in units.items():
        if None in stated.values():
            misses.append(f"{corner}: units missing: {[name for name, value in stated.items() if value is None]}")
        for name in UNITS:
            if unit(stated[name] or "") != unit(first[name] or ""):
                misses.append(f"{corner}: {name} {stated[name]}, not {first[name]} as in the first model")
    print("units: " + ", ".join(f"{name} {first[name]}" for name in UNITS))

    for miss in misses[:30]:
        print(f"  {miss}")
    if len(misses) > 30:
        print(f"  and {len(misses) - 30} more")
    if misses:
        print(f"LIBERTY CHECK FAIL: {len(misses)} misses")
        return 1
    print("LIBERTY CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
