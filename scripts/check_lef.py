#!/usr/bin/env python3
import re
import sys
from collections import Counter

# DEF pin orientations as maps of a shape's offset from the pin's point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def statements(text):
    """Words of each statement, split at semicolons outside quoted strings."""
    words = []
    for token in re.findall(r'"[^"]*"|;|[^\s;]+', text):
        if token == ";":
            yield words
            words = []
        else:
            words.append(token)
    if words:
        yield words


# RELEASED ABSTRACT
LEF_PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "CLASS", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                    "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL")


def read_lef(path, macro):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        keyword = words[0]
        if keyword == "END":
            if pin is None and words[1:2] == [macro]:
                inside = False
            elif words[1:2] == [pin] or (pin == "OBS" and len(words) == 1):
                pin = None
            continue
        if pin is None:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
            elif keyword == "OBS":
                pin = "OBS"
                pins.setdefault("OBS", {"direction": None, "use": None, "shapes": Counter()})
            continue
        if keyword in ("DIRECTION", "USE"):
            pins[pin][keyword.lower()] = words[1]
        elif keyword == "PORT" and len(words) == 1:
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and words[-1] == ";" and layer:
            values = [float(v) for v in words[1:-1] if v != "MASK"][-4:]
            pins[pin]["shapes"][(layer, tuple(values))] += 1
        elif keyword not in LEF_PIN_KEYWORDS and pin != "OBS":
            raise ValueError(f"unparsed LEF line {number} in {pin}: {line.strip()}")
    if size is None:
        raise ValueError(f"no MACRO {macro} with a SIZE in {path}")
    pins.pop("OBS", None)
    return size, origin, pins


# ROUTED LAYOUT
def read_def(path):
    units = None
    die = None
    pins = {}
    section = False
    with open(path) as layout:
        text = []
        for line in layout:
            if line.startswith("PINS "):
                section = True
                continue
            if line.startswith("END PINS"):
                break
            if section:
                text.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) != 2:
                    raise ValueError(f"die area is not a rectangle: {line.strip()}")
                die = points
    if units is None or die is None or not section:
        raise ValueError(f"no UNITS, DIEAREA or PINS in {path}")
    for words in statements("".join(text)):
        name, pin = parse_pin(words)
        pins[name] = pin
    return units, die, pins


def parse_pin(words):
    if words[0] != "-":
        raise ValueError(f"unparsed DEF pin: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ValueError(f"unparsed DEF pin {name} at '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if shapes:
                raise ValueError(f"DEF pin {name} has shapes without a place")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [int(w) for w in words[index:index + 8] if w not in ("(", ")")][:4]
            if words[index] != "(" or len(numbers) != 4:
                raise ValueError(f"unparsed DEF shape of {name}")
            shapes.append((layer, numbers))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"DEF pin {name} has orientation {orientation}")
            ports.append((x, y, orientation, shapes))
            shapes = []
            index += 5
        else:
            raise ValueError(f"unparsed DEF pin {name} at '+ {keyword}'")
    if shapes:
        raise ValueError(f"DEF pin {name} has shapes without a place")
    for x, y, orientation, port_shapes in ports:
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port_shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            pin["shapes"][(layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))] += 1
    return name, pin


# COMPARISON
def compare(macro, lef_path, def_path):
    size, origin, lef_pins = read_lef(lef_path, macro)
    units, die, def_pins = read_def(def_path)
    misses = []

    (x0, y0), (x1, y1) = die
    die_size = ((x1 - x0) / units, (y1 - y0) / units)
    if any(round(a * units) != round(b * units) for a, b in zip(size, die_size)):
        misses.append(f"outline {size[0]} x {size[1]} um, die area {die_size[0]} x {die_size[1]} um")

    def placed(shapes):
        moved = Counter()
        for (layer, rect), count in shapes.items():
            x_a, y_a, x_b, y_b = (round((value + origin[i % 2]) * units) for i, value in enumerate(rect))
            moved[(layer, (x_a + x0, y_a + y0, x_b + x0, y_b + y0))] += count
        return moved

    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"{name} is in the LEF, not in the DEF")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                misses.append(f"{name} {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        lef_shapes = placed(lef_pin["shapes"])
        shapes += sum(lef_shapes.values())
        if not lef_shapes:
            misses.append(f"{name} has no shape in the LEF")
        elif lef_shapes != def_pin["shapes"]:
            extra = sorted((lef_shapes - def_pin["shapes"]).elements())
            missing = sorted((def_pin["shapes"] - lef_shapes).elements())
            misses.append(f"{name} shapes differ: LEF only {describe(extra, units)}, "
                          f"DEF only {describe(missing, units)}")

    status = "ok  " if not misses else "MISS"
    print(f"{status} {macro}: {len(lef_pins)} LEF pins, {len(def_pins)} DEF pins, {shapes} shapes, "
          f"outline {size[0]} x {size[1]} um, die {die_size[0]} x {die_size[1]} um")
    for miss in misses[:20]:
        print(f"  {miss}")
    if len(misses) > 20:
        print(f"  and {len(misses) - 20} more")
    return misses


def describe(shapes, units):
    return ", ".join(f"{layer} ({rect[0] / units:g} {rect[1] / units:g}) ({rect[2] / units:g} {rect[3] / units:g})"
                     for layer, rect in shapes[:2]) + (" ..." if len(shapes) > 2 else "") or "none"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_lef.py MACRO RELEASED.lef ROUTED.def")
    macro, lef_path, def_path = sys.argv[1:]
    try:
        misses = compare(macro, lef_path, def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF CHECK FAIL {macro}: cannot read the inputs: {error}")
        return 1
    if misses:
        print(f"LEF CHECK FAIL {macro}: {len(misses)} misses")
        return 1
    print(f"LEF CHECK PASS {macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
