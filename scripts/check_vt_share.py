#!/usr/bin/env python3
# Threshold-voltage share check

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_flavours(def_path):
    counts = {name: 0 for name in FLAVOURS.values()}
    other = 0
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(1)

            # Leave out taps, fill and decaps, which have no function
            if re.match(r"(TAPCELL|FILLER|FILLERxp|DECAP)", master):
                other += 1
                continue
            flavour = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                other += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-percent", type=float, default=32.0)
    args = parser.parse_args()

    # Count the placed cells of each flavour
    print(f"vt_share: reading {args.def_file}")
    try:
        counts, other = count_flavours(args.def_file)
    except OSError as error:
        print(f"vt_share: FAIL, cannot read the design: {error}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("vt_share: FAIL, no logic cells found")
        return 1

    # Report the share of each flavour
    for name, count in counts.items():
        print(f"vt_share: {name:5s} {count:7d} {100.0 * count / cells:6.2f}%")
    print(f"vt_share: {cells} logic cells, {other} other instances (macros, taps, fill)")

    # Hold SLVT to its limit
    slvt = 100.0 * counts["SLVT"] / cells
    if slvt > args.max_slvt_percent:
        print(f"vt_share: FAIL, SLVT is {slvt:.2f}% of cells, above {args.max_slvt_percent}%")
        return 1
    print(f"vt_share: PASS, SLVT is {slvt:.2f}% of cells, at most {args.max_slvt_percent}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
