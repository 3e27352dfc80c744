#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PATCH_SIZES = {"net": 2, "disconnect": 3, "connect": 3, "rename": 3}
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
PIN_LAYER = "M1"
VIA_LAYER = "V1"
LANDING_MARGIN_UM = 0.01       # M1 of the kit's VIA12 reaches 0.002 um past the cut
TILE_SIZE_UM = 20.0
MAX_LINES = 12


# KIT LAYERS
# Names come from the kit's layer properties, and from the technology's
# layer map for the few that the properties leave unnamed (the die area).
def read_layer_names(properties_path, technology_path):
    names = {}
    try:
        root = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise ValueError(f"{properties_path}: {error}") from None
    for entry in root.iter("properties"):
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.split()))
    technology = Path(technology_path).read_text()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    if not any(name.split()[0] == PIN_LAYER for name in names.values()):
        raise ValueError(f"no {PIN_LAYER} layer in {properties_path} or {technology_path}")
    return names


def layer_name(names, key):
    return names.get(key, f"unnamed {key[0]}/{key[1]}")


# Layers from V1 up may change freely, M1 only where a via lands on a pin
# of the patch, and every other layer (the layers below M1, the markers
# and any layer the kit does not name) not at all.
def layer_rule(names, key):
    word = names.get(key, "").split(" ")[0]
    match = re.fullmatch(r"([MV])(\d+)", word)
    if match and match.group(1) == "M" and match.group(2) == "1":
        return "landing"
    if match and int(match.group(2)) >= 1:
        return "free"
    return "empty"


def stack_rank(names, key):
    match = re.fullmatch(r"([MV])(\d+)", names.get(key, "").split(" ")[0])
    if match is None:
        return (0, key)
    return (1, 2 * int(match.group(2)) + (match.group(1) == "V"), key)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# PATCH
# Names in a patch line are those of the database at that line. Renames are
# followed back, so that every pin is named as in the released DEF.
def read_patch(path):
    original = {}
    pins = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in PATCH_SIZES or len(words) != PATCH_SIZES[words[0]]:
                raise ValueError(f"{path} line {number} cannot be read: {line.strip()}")
            if words[0] == "rename":
                old, new = (unescape(word) for word in words[1:])
                original[new] = original.pop(old, old)
            elif words[0] in ("connect", "disconnect"):
                pin = unescape(words[1])
                cut = pin.rfind("/")
                if cut < 1:
                    raise ValueError(f"{path} line {number}: {words[1]} is not INSTANCE/PIN")
                instance = pin[:cut]
                pins.append((original.get(instance, instance), pin[cut + 1:], number))
    if not pins:
        raise ValueError(f"{path} joins or leaves no pin")
    return pins


# LIBRARY AND PLACEMENT
def read_lef_pins(paths, layer):
    macros = {}
    for path in paths:
        macro = pin = None
        current = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro, pin = words[1], None
                    macros[macro] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin, macro = (None, macro) if words[1] == pin else (None, None)
                elif keyword == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN" and pin is None:
                    macros[macro]["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif keyword == "OBS":
                    pin = None
                    current = None
                elif keyword == "LAYER":
                    current = words[1]
                elif pin is not None and current == layer and keyword in ("RECT", "POLYGON"):
                    values = [float(word) for word in (words[3:] if words[1] == "MASK" else words[1:])]
                    if len(values) < 4 or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
                        raise ValueError(f"{path} line {number}: unparsed {keyword}")
                    if keyword == "RECT":
                        values = [values[0], values[1], values[2], values[1], values[2], values[3],
                                  values[0], values[3]]
                    points = [db.DPoint(values[index], values[index + 1]) for index in range(0, len(values), 2)]
                    macros[macro]["pins"][pin].append(db.DPolygon(points))
    if not macros:
        raise ValueError(f"no MACRO in {' '.join(paths)}")
    return macros


def read_components(path):
    design = units = None
    components = {}
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line.replace(";", " ; ").split()
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    raise ValueError(f"{path}: unparsed component {' '.join(statement[:6])}")
                name, master = unescape(statement[1]), statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in PLACEMENTS and statement[index - 1] == "+":
                        fields = statement[index + 1:index + 6]
                        if len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                            raise ValueError(f"{path}: unparsed place of {name}")
                        place = (int(fields[1]), int(fields[2]), fields[4])
                components[name] = (master, place)
                statement = []
        else:
            raise ValueError(f"{path} has no COMPONENTS section")
    if design is None or units is None:
        raise ValueError(f"{path} has no DESIGN or UNITS")
    return design, units, components


def placement(place, units, box):
    """Transformation in um that puts the cell's box where DEF places the cell."""
    x, y, orientation = place
    rotation, mirror = ORIENTATIONS[orientation]
    turn = db.DTrans(rotation, mirror, 0.0, 0.0)
    corner = (turn * box).p1
    return db.DTrans(x / units - corner.x, y / units - corner.y) * turn


def pin_region(pins, def_path, macros, dbu):
    design, units, components = read_components(def_path)
    region = db.Region()
    for instance, pin, number in pins:
        if instance not in components:
            raise ValueError(f"patch line {number}: no instance {instance} in {def_path}")
        master, place = components[instance]
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise ValueError(f"patch line {number}: master {master} of {instance} is in no LEF")
        if place is None:
            raise ValueError(f"patch line {number}: {instance} has no place in {def_path}")
        shapes = macro["pins"].get(pin)
        if not shapes:
            raise ValueError(f"patch line {number}: {master} has no {PIN_LAYER} shape for pin {pin}")
        where = placement(place, units, db.DBox(0, 0, *macro["size"])) * db.DTrans(*macro["origin"])
        for shape in shapes:
            region.insert((where * shape).to_itype(dbu))
    return design, region


# XOR
# Both files are read flat, a tile of the layout at a time on several
# threads. Every layer of either file is compared, as merged shapes, and
# the pieces that the tiles cut are merged again afterwards.
def xor_layers(first, second, first_cell, second_cell, threads):
    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    processor.tile_size(TILE_SIZE_UM, TILE_SIZE_UM)
    results = {}
    for number, key in enumerate(keys):
        for side, layout, cell in (("a", first, first_cell), ("b", second, second_cell)):
            index = layout.find_layer(*key)
            if index is None:
                processor.input(f"{side}{number}", db.Region())
                continue
            processor.input(f"{side}{number}", cell.begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("Mask change XOR")
    return {key: region.merged() for key, region in results.items()}


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def extent(region, dbu):
    box = region.bbox()
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def polygons(count):
    return f"{count} polygon{'' if count == 1 else 's'}"


# RULES
class Level:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.faults = []
        self.compared = 0

    def fault(self, text):
        self.faults.append(text)


def judge_tile(level, differences, names, pins, dbu):
    changed_vias = db.Region()
    for key, region in differences.items():
        if names.get(key, "").split(" ")[0] == VIA_LAYER:
            changed_vias += region
    landings = changed_vias.merged().overlapping(pins)
    reach = landings.sized(round(LANDING_MARGIN_UM / dbu))
    print(f"{level.name}: {landings.count()} of {changed_vias.count()} changed {VIA_LAYER} polygons land on "
          f"{PIN_LAYER} shapes of the patch's pins")
    for key, region in differences.items():
        level.compared += 1
        rule = layer_rule(names, key)
        count = region.count()
        if count:
            level.rows.append((key, count, region.area() * dbu * dbu, rule))
        if not count or rule == "free":
            continue
        name = layer_name(names, key)
        if rule == "empty":
            level.fault(f"{name} ({key[0]}/{key[1]}): {polygons(count)} where no change is allowed, "
                        f"within {extent(region, dbu)}")
            continue
        # A via's own M1 may reach past the pin, so that the difference
        # only touches the via and the pin.
        near = region.interacting(landings).interacting(pins)
        stray = region.not_interacting(landings) + region.interacting(landings).not_interacting(pins) + \
            near.not_inside(reach)
        for polygon in list(stray.each())[:MAX_LINES]:
            level.fault(f"{name} ({key[0]}/{key[1]}): polygon spanning {extent(db.Region(polygon), dbu)} "
                        "is not a via landing on a pin that the patch joined or left")
        if stray.count() > MAX_LINES:
            level.fault(f"{name}: and {stray.count() - MAX_LINES} more such polygons")


def tile_placements(top, tile, label):
    found = []
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            found += [transform for transform in instance.cell_inst.each_cplx_trans()]
    callers = set(tile.caller_cells())
    if callers != {top.cell_index()}:
        raise ValueError(f"the {label} block GDS places {tile.name} below other cells than {top.name}")
    return sorted(found, key=lambda transform: (transform.disp.y, transform.disp.x))


def judge_block(level, tile_differences, block_tile_differences, top_differences, names, tops,
                def_path, tile_name, tile_box, dbu):
    design, units, components = read_components(def_path)
    top = tops[0]
    release = top.layout()
    if design != top.name:
        raise ValueError(f"{def_path} holds {design}, the block GDS {top.name}")

    # tile placements
    expected = []
    for name, (master, place) in sorted(components.items()):
        if master != tile_name:
            continue
        if place is None:
            raise ValueError(f"{def_path}: tile {name} has no place")
        turn = placement(place, units, tile_box.to_dtype(dbu))
        expected.append(db.ICplxTrans(db.CplxTrans(dbu).inverted() * db.DCplxTrans(turn) * db.CplxTrans(dbu)))
    if not expected:
        raise ValueError(f"{def_path} places no {tile_name}")
    expected.sort(key=lambda transform: (transform.disp.y, transform.disp.x))
    for label, cell in zip(("release", "ECO"), tops):
        placed = [str(transform) for transform in tile_placements(cell, cell.layout().cell(tile_name), label)]
        wanted = [str(transform) for transform in expected]
        if placed != wanted:
            stray = next((text for text in placed if text not in wanted), "none")
            level.fault(f"the {label} block GDS places {tile_name} {len(placed)} times and the block DEF "
                        f"{len(wanted)} times, first apart at {stray} (in database units)")
    boxes = [transform * tile_box for transform in expected]
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            if (box & other).area() > 0:
                level.fault(f"tiles at {box} and {other} overlap, so the block XOR cannot be split by tile")

    # tile cell against the tile level
    for key in sorted(set(tile_differences) | set(block_tile_differences)):
        mismatch = tile_differences.get(key, db.Region()) ^ block_tile_differences.get(key, db.Region())
        if not mismatch.is_empty():
            level.fault(f"{layer_name(names, key)} ({key[0]}/{key[1]}): the XOR of the tile cells in the block "
                        f"GDS and that of the tile GDS differ by {polygons(mismatch.merged().count())}")

    # the top's own shapes, outside and over the tiles
    for key, region in top_differences.items():
        if not region.is_empty():
            level.fault(f"{layer_name(names, key)} ({key[0]}/{key[1]}): {polygons(region.count())} of the top's "
                        f"own layout differ, within {extent(region, dbu)}")

    # the block XOR, tile by tile
    # The top's own shapes are the same in both files, so the block XOR over
    # a tile is the tile XOR less what the top's shapes cover there.
    for key in sorted(set(tile_differences) | set(top_differences)):
        level.compared += 1
        inside = db.Region()
        for transform in expected:
            inside += tile_differences.get(key, db.Region()).transformed(transform)
        index = release.find_layer(*key)
        if not inside.is_empty() and index is not None:
            above = db.Region(top.begin_shapes_rec_overlapping(index, inside.bbox()))
            covered = above & inside
            if not covered.is_empty():
                level.fault(f"{layer_name(names, key)} ({key[0]}/{key[1]}): top-level shapes cover "
                            f"{covered.merged().count()} pieces of the tile's changes")
            inside -= above
        total = (inside + top_differences.get(key, db.Region())).merged()
        if total.count():
            level.rows.append((key, total.count(), total.area() * dbu * dbu, layer_rule(names, key)))


# REPORT
def write_report(path, levels, names, verdict, sources):
    lines = ["Mask changes: XOR of the merged shapes of every layer, release against ECO",
             *[f"{label}: {release} against {eco}" for label, release, eco in sources], "",
             f"{'level':<10} {'layer':<16} {'gds':<8} {'polygons':>9} {'area_um2':>12}  allowed"]
    rules = {"free": "any change", "landing": "vias on patch pins", "empty": "no change"}
    for level in levels:
        level.rows.sort(key=lambda row: stack_rank(names, row[0]))
        for key, count, area, rule in level.rows:
            lines.append(f"{level.name:<10} {layer_name(names, key):<16} {f'{key[0]}/{key[1]}':<8} {count:>9} "
                         f"{area:>12.4f}  {rules[rule]}")
    lines.append("")
    for level in levels:
        changed = " ".join(layer_name(names, key).split(" ")[0] for key, *_ in level.rows) or "none"
        lines.append(f"{level.name}: {level.compared} layers compared, {len(level.rows)} changed ({changed}), "
                     f"{len(level.faults)} faults")
    lines.append(verdict)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(prog="mask_changes.py")
    parser.add_argument("--tile", nargs=2, required=True, metavar=("RELEASE_GDS", "ECO_GDS"))
    parser.add_argument("--tile-def", required=True, help="the released tile DEF")
    parser.add_argument("--block", nargs=2, metavar=("RELEASE_GDS", "ECO_GDS"))
    parser.add_argument("--block-def", help="the released block DEF")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()
    if bool(arguments.block) != bool(arguments.block_def):
        parser.error("--block and --block-def go together")

    start = time.time()
    levels = []
    try:
        names = read_layer_names(arguments.layer_properties, arguments.technology)
        pins = read_patch(arguments.patch)
        macros = read_lef_pins(arguments.lef, PIN_LAYER)

        # tile
        release, eco = (read_gds(path) for path in arguments.tile)
        if release.dbu != eco.dbu:
            raise ValueError(f"database units differ: {release.dbu} and {eco.dbu}")
        dbu = release.dbu
        design, patch_pins = pin_region(pins, arguments.tile_def, macros, dbu)
        tile_name = release.top_cell().name
        if design != tile_name or eco.top_cell().name != tile_name:
            raise ValueError(f"the tile DEF holds {design}, the GDS files {tile_name} and {eco.top_cell().name}")
        tile_level = Level(tile_name)
        levels.append(tile_level)
        tile_differences = xor_layers(release, eco, release.top_cell(), eco.top_cell(), arguments.threads)
        judge_tile(tile_level, tile_differences, names, patch_pins.merged(), dbu)
        print(f"{tile_name}: XOR of {len(tile_differences)} layers in {time.time() - start:.0f} s")
        sources = [(tile_name, *arguments.tile)]

        # block
        if arguments.block:
            block_release, block_eco = (read_gds(path) for path in arguments.block)
            if {block_release.dbu, block_eco.dbu} != {dbu}:
                raise ValueError("the block GDS files have other database units than the tile's")
            for path, layout in zip(arguments.block, (block_release, block_eco)):
                if layout.cell(tile_name) is None:
                    raise ValueError(f"{path} holds no cell {tile_name}")
            tops = (block_release.top_cell(), block_eco.top_cell())
            block_name = tops[0].name
            block_level = Level(block_name)
            levels.append(block_level)
            first_tile, second_tile = block_release.cell(tile_name), block_eco.cell(tile_name)
            block_tile_differences = xor_layers(block_release, block_eco, first_tile, second_tile,
                                                arguments.threads)
            print(f"{block_name}: XOR of the tile cell in {time.time() - start:.0f} s")

            # The tile cells are emptied once compared, which leaves the top's
            # own shapes. Iterating past the tile instances instead visits
            # every cell of every tile on every layer and takes minutes.
            tile_box = first_tile.bbox()
            first_tile.clear()
            second_tile.clear()
            top_differences = xor_layers(block_release, block_eco, *tops, arguments.threads)
            print(f"{block_name}: XOR of the top's own shapes in {time.time() - start:.0f} s")
            judge_block(block_level, tile_differences, block_tile_differences, top_differences, names, tops,
                        arguments.block_def, tile_name, tile_box, dbu)
            sources.append((block_name, *arguments.block))
    except (OSError, ValueError, RuntimeError, IndexError, KeyError) as error:
        verdict = f"MASK CHANGES FAIL: cannot read the inputs: {error}"
        print(verdict)
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(verdict + "\n")
        return 1

    faults = [f"{level.name}: {fault}" for level in levels for fault in level.faults]
    for fault in faults:
        print(f"  {fault}")
    verdict = f"MASK CHANGES {'FAIL' if faults else 'PASS'}"
    write_report(arguments.output, levels, names, verdict + (f" ({len(faults)} faults)" if faults else ""), sources)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
