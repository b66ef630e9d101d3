#!/usr/bin/env python3
"""Writes the kit's cell models once for each threshold flavour, for gate-level simulation."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the kit ships RVT models only, and the other flavours behave the same
    sources = sorted(glob.glob(os.path.join(args.kit, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"cell_models: no RVT models under {args.kit}/verilog/stdcell")
        return 1

    primitives = {}
    bodies = []
    for path in sources:
        text = open(path).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(PRIMITIVE.sub("", text))

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            output.write(text + "\n")
        for flavour in FLAVOURS:
            for text in bodies:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n")
    print(f"cell_models: {len(sources)} files, {len(primitives)} primitives, flavours {' '.join(FLAVOURS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
