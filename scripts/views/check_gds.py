# GDS check

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout")
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("pass: " if ok else "FAIL: ") + message)
    failures += 0 if ok else 1


# Die of the DEF
with open(args.def_file) as def_file:
    header = def_file.read(100000)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M).group(1))
x0, y0, x1, y1 = map(int, re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header, re.M).groups())

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [args.top], f"the GDS has the one top cell {args.top} ({', '.join(tops)})")

# Outline of the cell layouts and pins, against the die
top = layout.cell(args.top)
box = top.dbbox()
die = db.DBox(x0 / units, y0 / units, x1 / units, y1 / units)
# Compare within half a database unit, since the two sides scale integers by different factors
slack = layout.dbu / 2
inside = (box.left >= die.left - slack and box.bottom >= die.bottom - slack
          and box.right <= die.right + slack and box.top <= die.top + slack)
check(inside, f"the layout {box} lies within the die {die}")

# Cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in args.empty]
print(f"views: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
check(not unexpected, f"only the SRAM macros are empty ({len(unexpected)} others)")

if failures:
    print(f"views: {failures} GDS checks failed")
    sys.exit(1)
print("views: GDS checks passed")
