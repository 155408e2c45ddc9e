#!/usr/bin/env python3
"""Cell models for gate-level simulation in every threshold voltage."""

import argparse
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)
FLAVORS = ("_R", "_L", "_SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a cell that has a model of its own")
    args = parser.parse_args()

    # Collect each primitive once and each cell once
    primitives = {}
    cells = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else cells
            table.setdefault(name, match.group(0).strip())

    # Write the primitives, then every cell under each flavor's name
    skip = set(args.skip)
    written = 0
    with open(args.out, "w") as out:
        out.write("// Cell models, written by cell_models.py from the kit's RVT models\n\n")
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in cells.items():
            if not name.endswith("_R"):
                continue
            base = name[:-2]
            for flavor in FLAVORS:
                if base + flavor in skip:
                    continue
                body = re.sub(r"^(\s*module\s+)\w+", r"\g<1>" + base + flavor, text, count=1)
                out.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
                written += 1
    print(f"cell_models: {len(primitives)} primitives, {written} cells in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
