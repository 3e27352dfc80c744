#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_SHARE_MAX = 28.0
TILE_UTILIZATION_MAX = 54.0
TILE = "iso_tile"
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


# LIBRARY
def read_lefs(paths):
    """Class and size of every macro in the LEFs."""
    macros = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


# LAYOUT
def read_def(path):
    units = None
    row_area = 0.0
    masters = Counter()
    in_components = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW" and "DO" in words:
                site_count = int(words[words.index("DO") + 1]) * int(words[words.index("BY") + 1])
                step = float(words[words.index("STEP") + 1]) / units
                row_area += site_count * step
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                masters[words[2]] += 1
    if units is None or not masters:
        raise ValueError(f"no units or no components in {path}")
    return row_area, masters


def level_figures(label, path, macros):
    row_area, masters = read_def(path)
    unknown = [m for m in masters if m not in macros]
    if unknown:
        raise ValueError(f"{label}: {len(unknown)} cells missing from the LEFs, such as {unknown[0]}")

    # Rows are one cell high.
    height = next(macros[m]["size"][1] for m in masters if macros[m]["class"].startswith("CORE"))
    row_area *= height

    # Utilization as sign-off's placement check gives it: placed cells and
    # well taps over the core rows, without fill and decap cells.
    counts = Counter()
    cell_area = 0.0
    tiles = 0
    for master, count in masters.items():
        kind = macros[master]["class"]
        if kind.startswith("BLOCK") and master == TILE:
            tiles += count
            continue
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        width, cell_height = macros[master]["size"]
        cell_area += count * width * cell_height
        if kind == "CORE WELLTAP":
            continue
        suffix = re.search(r"_75t_([A-Z]+)$", master)
        counts[THRESHOLDS.get(suffix.group(1), "other") if suffix else "other"] += count
    return {"label": label, "counts": counts, "utilization": 100.0 * cell_area / row_area if row_area else None,
            "cell_area": cell_area, "row_area": row_area, "tiles": tiles}


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SLVT"] / total if total else None)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: vt_mix.py TILE.def TOP.def LEF...")
    tile_def, top_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    misses = []
    try:
        macros = read_lefs(lefs)
        tile = level_figures("tile", tile_def, macros)
        top = level_figures("top", top_def, macros)
    except (OSError, ValueError, StopIteration, TypeError) as error:
        print(f"VT MIX FAIL: cannot read the inputs: {error}")
        return 1

    block = Counter()
    for vt, count in tile["counts"].items():
        block[vt] += top["tiles"] * count
    block.update(top["counts"])
    levels = [(tile["label"], tile["counts"]), (top["label"] + " alone", top["counts"]),
              (f"block, top and {top['tiles']} tiles", block)]

    for label, counts in levels:
        total, slvt = share(counts)
        ok = slvt is not None and slvt <= SLVT_SHARE_MAX and counts["other"] == 0
        print(f"{'ok  ' if ok else 'MISS'} {label}: {total} cells, LVT {counts['LVT']}, SLVT {counts['SLVT']} "
              f"({slvt if slvt is not None else 0:.1f}%, at most {SLVT_SHARE_MAX:.0f}%), RVT {counts['RVT']}, "
              f"other {counts['other']}")
        if not ok:
            misses.append(label)

    if top["tiles"] != 16:
        print(f"MISS top holds {top['tiles']} tiles, not 16")
        misses.append("tiles")

    ok = tile["utilization"] is not None and tile["utilization"] <= TILE_UTILIZATION_MAX
    print(f"{'ok  ' if ok else 'MISS'} tile utilization {tile['utilization'] or 0:.2f}% "
          f"({tile['cell_area']:.1f} um2 of cells and taps in {tile['row_area']:.1f} um2 of rows), "
          f"at most {TILE_UTILIZATION_MAX:.0f}%")
    if not ok:
        misses.append("tile utilization")
    print(f"info top utilization {top['utilization'] or 0:.1f}% of the band and strip rows, no target")

    if misses:
        print(f"VT MIX FAIL: {len(misses)} misses")
        return 1
    print("VT MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
