#!/usr/bin/env python3
import re
import sys

# The kit models only its RVT cells. LVT and SLVT cells share their
# function, so each model is written again under their suffixes, and the
# primitives, which every model file repeats, are written once.
SUFFIXES = ("R", "L", "SL")

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule\b", re.S | re.M)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT MODEL.v...")
    output, sources = sys.argv[1], sys.argv[2:]

    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as source:
            text = source.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(2))
    if not modules:
        sys.exit("cell_models.py: no cell models found")

    with open(output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in SUFFIXES:
            for name, body in modules.items():
                out.write(f"`celldefine\nmodule {name}_ASAP7_75t_{suffix}{body}endmodule\n`endcelldefine\n\n")
    print(f"{len(modules)} cells in {len(SUFFIXES)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
