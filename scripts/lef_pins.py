#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK")
PIN_STATEMENTS = ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE",
                  "PROPERTY")
MAX_LINES = 20


def micron(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(f"'{text}' is not a number") from None
    if not value.is_finite():
        raise ValueError(f"'{text}' is not a number")
    return value


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def new_macro(name):
    return {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}


def new_pin():
    return {"direction": "-", "use": "SIGNAL", "ports": 0, "shapes": []}


# RELEASED ABSTRACT
# Only plain "LAYER name ;" and "RECT x0 y0 x1 y1 ;" are taken in a pin's
# port. Any other port geometry (POLYGON, PATH, VIA, MASK, SPACING) fails
# the read, since the table could not hold it.
def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    block = None
    with open(path) as lef:
        lines = list(lef)
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        keyword = words[0]
        closed = words[-1] == ";"
        if closed:
            words = words[:-1]

        # library level
        if macro is None:
            if block is not None:
                if words == ["END", block]:
                    block = None
                elif not closed:
                    raise ValueError(f"unparsed line in {block} at {where}: {line.strip()}")
            elif keyword in LIBRARY_STATEMENTS and closed:
                pass
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1 and not closed:
                block = keyword
            elif keyword == "MACRO" and len(words) == 2 and not closed:
                if words[1] in macros:
                    raise ValueError(f"MACRO {words[1]} twice at {where}")
                macro = macros[words[1]] = new_macro(words[1])
            elif words == ["END", "LIBRARY"]:
                pass
            else:
                raise ValueError(f"unparsed line at {where}: {line.strip()}")
            continue

        # obstructions
        if block == "OBS":
            if words == ["END"]:
                block = None
            continue

        # macro level
        if pin is None:
            if words == ["END", macro["name"]]:
                macro = None
            elif keyword == "SIZE" and closed and len(words) == 4 and words[2] == "BY":
                macro["size"] = (micron(words[1]), micron(words[3]))
            elif keyword == "ORIGIN" and closed and len(words) == 3:
                macro["origin"] = (micron(words[1]), micron(words[2]))
            elif keyword == "PIN" and len(words) == 2 and not closed:
                if words[1] in macro["pins"]:
                    raise ValueError(f"PIN {words[1]} twice at {where}")
                pin = words[1]
                macro["pins"][pin] = new_pin()
            elif words == ["OBS"]:
                block = "OBS"
            elif keyword in MACRO_STATEMENTS and closed:
                pass
            else:
                raise ValueError(f"unparsed line in MACRO {macro['name']} at {where}: {line.strip()}")
            continue

        # pin and its ports
        record = macro["pins"][pin]
        if block == "PORT":
            if words == ["END"]:
                block = None
            elif keyword == "LAYER" and closed and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and closed and len(words) == 5 and layer:
                x0, y0, x1, y1 = (micron(word) for word in words[1:])
                record["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "CLASS" and closed:
                pass
            else:
                raise ValueError(f"unparsed port line of PIN {pin} at {where}: {line.strip()}")
        elif words == ["END", pin]:
            pin = None
        elif keyword == "DIRECTION" and closed and len(words) >= 2:
            record["direction"] = " ".join(words[1:])
        elif keyword == "USE" and closed and len(words) == 2:
            record["use"] = words[1]
        elif words == ["PORT"]:
            record["ports"] += 1
            layer = None
            block = "PORT"
        elif (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")) and closed:
            pass
        else:
            raise ValueError(f"unparsed line of PIN {pin} at {where}: {line.strip()}")

    if macro is not None or block is not None:
        raise ValueError(f"{path} ends inside {'MACRO ' + macro['name'] if macro else block}")
    if not macros:
        raise ValueError(f"no MACRO in {path}")
    for name, found in macros.items():
        if found["size"] is None:
            raise ValueError(f"MACRO {name} has no SIZE in {path}")
        for record in found["pins"].values():
            record["shapes"].sort()
    return macros


# PIN TABLE
def write_table(macro, path, release, commit, source):
    origin = f" at commit {commit}" if commit else ""
    lines = [f"# Written by scripts/lef_pins.py from the release {release} LEF{origin} ({source})",
             "# MACRO name, RELEASE, SIZE and ORIGIN in um, then PIN name direction use ports,",
             "# and SHAPE pin layer x0 y0 x1 y1 in um, sorted",
             f"MACRO\t{macro['name']}",
             f"RELEASE\t{release}",
             f"SIZE\t{show(macro['size'][0])}\t{show(macro['size'][1])}",
             f"ORIGIN\t{show(macro['origin'][0])}\t{show(macro['origin'][1])}"]
    for name in sorted(macro["pins"]):
        record = macro["pins"][name]
        lines.append(f"PIN\t{name}\t{record['direction']}\t{record['use']}\t{record['ports']}")
        for layer, rect in record["shapes"]:
            lines.append("\t".join(["SHAPE", name, layer] + [show(value) for value in rect]))
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def read_table(path):
    macro = None
    release = None
    with open(path) as table:
        lines = list(table)
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = text.split("\t")
        where = f"{path} line {number}"
        kind = fields[0]
        if kind == "MACRO" and len(fields) == 2 and macro is None:
            macro = new_macro(fields[1])
        elif macro is None:
            raise ValueError(f"no MACRO line before {where}")
        elif kind == "RELEASE" and len(fields) == 2:
            release = fields[1]
        elif kind == "SIZE" and len(fields) == 3:
            macro["size"] = (micron(fields[1]), micron(fields[2]))
        elif kind == "ORIGIN" and len(fields) == 3:
            macro["origin"] = (micron(fields[1]), micron(fields[2]))
        elif kind == "PIN" and len(fields) == 5 and fields[1] not in macro["pins"]:
            macro["pins"][fields[1]] = {"direction": fields[2], "use": fields[3], "ports": int(fields[4]),
                                        "shapes": []}
        elif kind == "SHAPE" and len(fields) == 7 and fields[1] in macro["pins"]:
            rect = tuple(micron(value) for value in fields[3:])
            macro["pins"][fields[1]]["shapes"].append((fields[2], rect))
        else:
            raise ValueError(f"unparsed table line at {where}: {text}")
    if macro is None or release is None or macro["size"] is None:
        raise ValueError(f"no MACRO, RELEASE or SIZE line in {path}")
    for record in macro["pins"].values():
        record["shapes"].sort()
    return macro, release


# COMPARISON
def describe(shapes):
    if not shapes:
        return "none"
    text = ", ".join(f"{layer} {' '.join(show(value) for value in rect)}" for layer, rect in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def differences(new, old, release):
    found = []
    if new["size"] != old["size"]:
        found.append(f"SIZE {show(new['size'][0])} x {show(new['size'][1])} um, release {release} "
                     f"{show(old['size'][0])} x {show(old['size'][1])} um")
    if new["origin"] != old["origin"]:
        found.append(f"ORIGIN {show(new['origin'][0])} {show(new['origin'][1])}, release {release} "
                     f"{show(old['origin'][0])} {show(old['origin'][1])}")

    for name in sorted(set(old["pins"]) - set(new["pins"])):
        found.append(f"{name}: pin of release {release} is missing")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        found.append(f"{name}: pin is not in release {release}")

    for name in sorted(set(new["pins"]) & set(old["pins"])):
        new_pin, old_pin = new["pins"][name], old["pins"][name]
        for key in ("direction", "use", "ports"):
            if new_pin[key] != old_pin[key]:
                found.append(f"{name}: {key} {new_pin[key]}, release {release} {old_pin[key]}")
        if new_pin["shapes"] != old_pin["shapes"]:
            added = [shape for shape in new_pin["shapes"] if shape not in old_pin["shapes"]]
            lost = [shape for shape in old_pin["shapes"] if shape not in new_pin["shapes"]]
            found.append(f"{name}: shapes {describe(added)}, release {release} {describe(lost)}"
                         if added or lost else f"{name}: shapes repeated unlike release {release}")
    return found


def compare(lef_path, table_path):
    old, release = read_table(table_path)
    if not old["pins"]:
        raise ValueError(f"no PIN in {table_path}")
    macros = read_lef(lef_path)
    if old["name"] not in macros:
        raise ValueError(f"no MACRO {old['name']} in {lef_path} (found {', '.join(sorted(macros))})")
    new = macros[old["name"]]
    if not new["pins"]:
        raise ValueError(f"MACRO {new['name']} has no PIN in {lef_path}")

    found = differences(new, old, release)
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    print(f"{new['name']}: {len(new['pins'])} pins and {shapes} shapes in {lef_path}, "
          f"{len(old['pins'])} pins in release {release}")
    for line in found[:MAX_LINES]:
        print(f"  {line}")
    if len(found) > MAX_LINES:
        print(f"  and {len(found) - MAX_LINES} more")
    if found:
        plural = "" if len(found) == 1 else "s"
        print(f"LEF PINS FAIL: {new['name']}, {len(found)} difference{plural} from release {release}")
        return 1
    print(f"LEF PINS PASS: {new['name']}, {len(new['pins'])} pins as release {release}")
    return 0


def write(lef_path, table_path, release, commit):
    macros = read_lef(lef_path)
    if len(macros) != 1:
        raise ValueError(f"{lef_path} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    if not macro["pins"]:
        raise ValueError(f"MACRO {macro['name']} has no PIN in {lef_path}")
    write_table(macro, table_path, release, commit, lef_path.split("/")[-1])
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"{macro['name']}: {len(macro['pins'])} pins and {shapes} shapes written to {table_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="lef_pins.py")
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit")
    writer.add_argument("lef")
    writer.add_argument("table")
    checker = actions.add_parser("compare")
    checker.add_argument("lef")
    checker.add_argument("table")
    arguments = parser.parse_args()

    try:
        if arguments.action == "write":
            return write(arguments.lef, arguments.table, arguments.release, arguments.commit)
        return compare(arguments.lef, arguments.table)
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF PINS FAIL: cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
