#!/usr/bin/env python3
"""Spare-cell cluster plan"""
import argparse
import re
import sys

import numpy

HALO = 2.0          # macro halo (block specification, Floorplan)
PIN_STRIP = 6.0     # strip in front of a bank's pins
CORNER = 12.0       # keep-out square beyond each corner of an east unit's bank b
PLAN_RADIUS = 36.0  # planned reach, below the 40 um target, for legalization's shift of a centre
FREE_WINDOW = 5.0   # half side of the window whose free area is counted
MIN_FREE = 20.0     # um2 of fill in that window, about four times a cluster's cells
STEP = 1.0
MARGIN = 3.0        # a centre's distance from a keep-out area, for the cluster's own width


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    comps = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for m in re.finditer(r'- (\S+) (\S+)\s[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', comps):
        name, master, _, x, y, orient = m.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    if not cells:
        sys.exit('plan_clusters: no placed components in %s' % path)
    return die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for m in re.finditer(r'MACRO (\S+)\n(.*?)END \1', text, re.S):
            size = re.search(r'SIZE (\S+) BY (\S+)', m.group(2))
            sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


REGION_NAMES = {'W': 'west', 'C': 'centre', 'E': 'east', 'U0': 'engine0', 'U1': 'engine1', 'U2': 'engine2',
                'U3': 'engine3'}


def region_of(x, y, banks, die):
    """Name the floorplan region that holds (x, y)."""
    west = min(b[0] for b in banks)
    east = max(b[2] for b in banks)
    south_top = max(b[3] for b in banks if b[1] < die[3] / 2)
    north_bottom = min(b[1] for b in banks if b[1] > die[3] / 2)
    if x < west:
        return 'W'
    if x > east:
        return 'E'
    if south_top < y < north_bottom:
        return 'C'
    # engines 0 and 1 hold the south row's units, west to east, and engines 2 and 3 the north row's
    unit = 0 if x < (west + east) / 2 else 1
    row = 0 if y < die[3] / 2 else 2
    return 'U%d' % (row + unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='deffile', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    die, cells = read_def(args.deffile)
    sizes = read_sizes(args.lef)

    macros = []
    for name, master, x, y, orient in cells:
        if master.startswith('fakeram'):
            if master not in sizes:
                sys.exit('plan_clusters: no size for %s' % master)
            w, h = sizes[master]
            macros.append((name, master, x, y, x + w, y + h, orient))
    if len(macros) != 9:
        sys.exit('plan_clusters: %d macros found, 9 expected' % len(macros))
    banks = [(m[2], m[3], m[4], m[5]) for m in macros if m[1] == 'fakeram7_256x256']

    keep_out = []
    for name, master, x0, y0, x1, y1, orient in macros:
        keep_out.append((x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO, 'halo'))
        if master != 'fakeram7_256x256':
            continue
        side_a = '_a.' in name
        if side_a:
            keep_out.append((x1 + HALO, y0, x1 + HALO + PIN_STRIP, y1, 'pin strip'))
        else:
            keep_out.append((x0 - HALO - PIN_STRIP, y0, x0 - HALO, y1, 'pin strip'))
        engine = int(re.search(r'g_engine\\?\[(\d)\\?\]', name).group(1))
        if not side_a and engine % 2 == 1:
            # the east units' bank b: both west corners, where the channel's wires leave on M6
            for cy in (y0, y1):
                keep_out.append((x0 - HALO - CORNER, cy - CORNER, x0, cy + CORNER, 'bank b corner'))

    registers = []
    free = []
    for name, master, x, y, orient in cells:
        base = master.split('_ASAP7')[0]
        if base.startswith(('SDF', 'DFF', 'ICG')):
            registers.append((name, x, y))
        elif base.startswith(('DECAP', 'FILLER')):
            w, h = sizes.get(master, (None, None))
            if w is None:
                sys.exit('plan_clusters: no size for %s' % master)
            free.append((x, y, w * h))
    print('plan_clusters: %d registers, %d fill cells' % (len(registers), len(free)))

    # Free area per 1 um bin, summed over the window by a prefix sum
    nx, ny = int(die[2]) + 1, int(die[3]) + 1
    grid = [[0.0] * (ny + 1) for _ in range(nx + 1)]
    for x, y, a in free:
        grid[int(x) + 1][int(y) + 1] += a
    for i in range(1, nx + 1):
        for j in range(1, ny + 1):
            grid[i][j] += grid[i - 1][j] + grid[i][j - 1] - grid[i - 1][j - 1]

    def free_near(x, y):
        i0, i1 = max(0, int(x - FREE_WINDOW)), min(nx, int(x + FREE_WINDOW))
        j0, j1 = max(0, int(y - FREE_WINDOW)), min(ny, int(y + FREE_WINDOW))
        return grid[i1][j1] - grid[i0][j1] - grid[i1][j0] + grid[i0][j0]

    def allowed(x, y):
        for x0, y0, x1, y1, _ in keep_out:
            if x0 - MARGIN <= x <= x1 + MARGIN and y0 - MARGIN <= y <= y1 + MARGIN:
                return False
        return free_near(x, y) >= MIN_FREE

    candidates = []
    x = 4.0
    while x < die[2] - 4:
        y = 4.0
        while y < die[3] - 4:
            if allowed(x, y):
                candidates.append((x, y))
            y += STEP
        x += STEP
    if not candidates:
        sys.exit('plan_clusters: no allowed centre')
    points = numpy.array(candidates)
    regs = numpy.array([(r[1], r[2]) for r in registers])
    reach = (numpy.abs(points[:, None, 0] - regs[None, :, 0])
             + numpy.abs(points[:, None, 1] - regs[None, :, 1])) <= PLAN_RADIUS
    counts = reach.astype(numpy.int16)

    # Greedy cover: each step takes the centre that reaches the most registers still unreached
    left = numpy.ones(len(regs), bool)
    chosen = []
    while left.any():
        gain = reach[:, left].sum(1)
        best = int(numpy.argmax(gain))
        if gain[best] == 0:
            sys.exit('plan_clusters: %d registers out of reach of any allowed centre' % left.sum())
        chosen.append(best)
        left &= ~reach[best]

    # Then try one cluster fewer: drop the last pick and move one cluster at a time to the centre that
    # leaves the fewest registers unreached, until every register is reached or no move helps
    def improve(picks):
        picks = list(picks)
        total = counts[picks].sum(0)
        while (total == 0).any():
            best = ((total == 0).sum(), None, None)
            for k, index in enumerate(picks):
                need = (total - counts[index]) == 0
                gain = reach[:, need].sum(1)
                move = int(numpy.argmax(gain))
                if need.sum() - gain[move] < best[0]:
                    best = (need.sum() - gain[move], k, move)
            if best[1] is None:
                return None
            total = total - counts[picks[best[1]]] + counts[best[2]]
            picks[best[1]] = best[2]
        return picks

    greedy_count = len(chosen)
    while len(chosen) > 1:
        fewer = improve(chosen[:-1])
        if fewer is None:
            break
        chosen = fewer
    print('plan_clusters: greedy cover %d clusters, improved to %d' % (greedy_count, len(chosen)))
    chosen = [tuple(points[index]) for index in chosen]

    # Name the clusters by region, west to east, then south to north
    named = {}
    for cx, cy in sorted(chosen, key=lambda c: (c[0], c[1])):
        region = region_of(cx, cy, banks, die)
        named.setdefault(region, []).append((cx, cy))
    with open(args.out, 'w') as out:
        out.write('# Spare-cell clusters of release 1.2: name, region, centre x and y in um\n')
        out.write('# Generated by spares/plan_clusters.py from release 1.1\'s final DEF; do not edit.\n')
        out.write('# Planned reach %.0f um (target 40 um), %d registers, %d clusters\n'
                  % (PLAN_RADIUS, len(registers), len(chosen)))
        for region in sorted(named):
            for index, (cx, cy) in enumerate(sorted(named[region], key=lambda c: (c[1], c[0]))):
                label = chr(ord('A') + index) if region.startswith('U') else str(index + 1)
                out.write('%s%s %s %.3f %.3f\n' % (region, label, REGION_NAMES[region], cx, cy))
    print('plan_clusters: %d clusters written to %s' % (len(chosen), args.out))


if __name__ == '__main__':
    main()
