#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Cells are drawn as boxes in the colour of the unit that their instance
# name starts with. Fill, decap and tap cells, wires and the supply grid
# are left out, because at a few hundred pixels they hide the placement.
UNITS = [
    ("u_sort16/", "u_sort4/"),
    ("u_window_chain/",),
    ("u_merge/", "u_exchange/"),
    ("u_capture/", "u_lane/", "u_result_chain/"),
    ("u_decide/", "u_config/"),
]
UNIT_COLORS = [0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e, 0xd62728]
OTHER_COLOR = 0x9a9a9a          # port, hold and clock buffers of a tile
TOP_COLOR = 0x202020            # cells of the top itself
SPARE_COLOR = 0xe7298a          # spare cells of either level
SPARE = "spare_g"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

# DRAWING LAYERS
DIE_LAYER = db.LayerInfo(1, 0)
REGION_LAYER = db.LayerInfo(2, 0)
FRAME_LAYER = db.LayerInfo(3, 0)
TOP_LAYER = db.LayerInfo(4, 0)
OTHER_LAYER = db.LayerInfo(5, 0)
MARK_LAYER = db.LayerInfo(6, 0)
SPARE_LAYER = db.LayerInfo(7, 0)
UNIT_LAYERS = [db.LayerInfo(10 + index, 0) for index in range(len(UNITS))]

# DEF orientations as rotations and mirrors of the master
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


# LIBRARY
def read_sizes(paths):
    """Size of every macro in the LEFs, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# LAYOUT
def read_def(path):
    design = {"name": None, "units": None, "die": None, "regions": [], "components": []}
    section = None
    with open(path) as source:
        for line in source:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = db.Box(*[int(word) for word in words[1:5]])
            elif words[0] in ("REGIONS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "REGIONS" and words[0] == "-":
                design["regions"].append(db.Box(*[int(word) for word in words[2:6]]))
            elif section == "COMPONENTS" and words[0] == "-":
                for mark in ("PLACED", "FIXED"):
                    if mark in words:
                        at = words.index(mark)
                        design["components"].append(
                            (words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 3]))
    if not design["name"] or not design["units"] or design["die"] is None or not design["components"]:
        raise ValueError(f"no design, units, die area or placed components in {path}")
    return design


def placement(width, height, x, y, orientation):
    """Transformation that puts a master's box with its lower left corner at (x, y)."""
    turn = db.Trans(ORIENTATIONS[orientation], 0, 0)
    box = turn * db.Box(0, 0, width, height)
    return db.Trans(x - box.left, y - box.bottom) * turn


def unit_layer(name):
    for prefixes, layer in zip(UNITS, UNIT_LAYERS):
        if name.replace("\\", "").startswith(prefixes):
            return layer
    return OTHER_LAYER


def build_cell(layout, design, sizes, macros, top_cells, floorplan):
    """One cell of the design: its cells as boxes, its macros as instances."""
    cell = layout.create_cell(design["name"])
    scale = 1.0 / (design["units"] * layout.dbu)
    drawn = 0
    for name, master, x, y, orientation in design["components"]:
        if master.startswith(PHYSICAL):
            continue
        if master in macros:
            width, height = sizes[master]
            transformation = placement(round(width / layout.dbu), round(height / layout.dbu),
                                       round(x * scale), round(y * scale), orientation)
            cell.insert(db.CellInstArray(macros[master].cell_index(), transformation))
            cell.shapes(layout.layer(FRAME_LAYER)).insert(transformation * db.Box(
                0, 0, round(width / layout.dbu), round(height / layout.dbu)))
            continue
        if master not in sizes:
            raise ValueError(f"{master} of {name} is in no LEF")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith(SPARE):
            layer = SPARE_LAYER
        else:
            layer = TOP_LAYER if top_cells else unit_layer(name)
        left, bottom = round(x * scale), round(y * scale)
        cell.shapes(layout.layer(layer)).insert(
            db.Box(left, bottom, left + round(width / layout.dbu), bottom + round(height / layout.dbu)))
        drawn += 1
    if not drawn:
        raise ValueError(f"{design['name']} has no placed cell to draw")
    if floorplan:
        box = design["die"]
        cell.shapes(layout.layer(DIE_LAYER)).insert(db.Box(
            round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale)))
        for box in design["regions"]:
            cell.shapes(layout.layer(REGION_LAYER)).insert(db.Box(
                round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale)))
    return cell, drawn


# PICTURE
def style(view, layer, fill, frame=None, dither=0, width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layer.layer}/{layer.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="DEF of a block that the design places")
    parser.add_argument("--top-cells", action="store_true", help="draw the design's own cells in one colour")
    parser.add_argument("--zoom", type=float, help="um of the design's south end to show enlarged beside it")
    parser.add_argument("--height", type=int, required=True, help="pixels")
    parser.add_argument("design")
    parser.add_argument("image")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    try:
        sizes = read_sizes(args.lef)
        macros = {}
        for path in args.macro:
            cell, _ = build_cell(layout, read_def(path), sizes, {}, False, False)
            macros[cell.name] = cell
        top, drawn = build_cell(layout, read_def(args.design), sizes, macros, args.top_cells, True)
        name = top.name
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"LAYOUT PICTURE FAIL: {error}")
        return 1

    # The south end, enlarged to the design's height, to the right of it
    if args.zoom:
        whole = top.bbox()
        south = db.Box(whole.left, whole.bottom, whole.right, whole.bottom + round(args.zoom / layout.dbu))
        enlarged = layout.cell(layout.clip(top.cell_index(), south))
        picture = layout.create_cell("picture")
        picture.insert(db.CellInstArray(top.cell_index(), db.Trans()))
        picture.shapes(layout.layer(MARK_LAYER)).insert(south)
        scale = whole.height() / south.height()
        gap = whole.width() / 8
        shift = db.ICplxTrans(scale, 0, False, whole.right + gap - whole.left * scale,
                              whole.bottom - south.bottom * scale)
        picture.insert(db.CellInstArray(enlarged.cell_index(), shift))
        picture.shapes(layout.layer(MARK_LAYER)).insert(shift * south)
        top = picture
    box = top.dbbox()
    width = round(args.height * box.width() / box.height())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()

    # Later entries are drawn over earlier ones
    style(view, DIE_LAYER, 0xeeeeee, 0x505050)
    style(view, REGION_LAYER, 0xd4c27a)
    style(view, FRAME_LAYER, 0xffffff, 0x505050)
    style(view, OTHER_LAYER, OTHER_COLOR)
    for layer, color in zip(UNIT_LAYERS, UNIT_COLORS):
        style(view, layer, color)
    style(view, TOP_LAYER, TOP_COLOR)
    style(view, SPARE_LAYER, SPARE_COLOR)
    style(view, MARK_LAYER, 0x000000, dither=1, width=2)

    view.max_hier()
    view.save_image_with_options(args.image, width, args.height, 0, 2, 0, box, False)
    print(f"{args.image}: {width} x {args.height} px, {drawn} cells of {name}, {len(macros)} macro layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
