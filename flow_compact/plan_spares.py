#!/usr/bin/env python3
"""Spare-cell cluster plan on the placed design"""
import argparse
import re
import sys

import numpy

# Keep-out around the macros and the die edge, in um
HALO = 2.0
PIN_STRIP = 6.0
CORNER = 12.0
EAST_END = 20.0
MARGIN = 3.0
EDGE = 4.0

# Free row area that a centre needs within 5 um, about four times a cluster's cells
FREE_WINDOW = 5.0
MIN_FREE = 20.0

# Grid of candidate centres, and registers measured at a time
STEP = 1.0
CHUNK = 2000
REGISTER_PREFIXES = ('SDF', 'DFF', 'ICG')
REGION_NAMES = {'W': 'west', 'C': 'centre', 'E': 'east', 'U0': 'engine0', 'U1': 'engine1', 'U2': 'engine2',
                'U3': 'engine3'}


def fail(text):
    sys.exit('plan_spares: ' + text)


def read_def(path):
    try:
        text = open(path, encoding='latin-1').read()
    except OSError as err:
        fail('cannot read %s: %s' % (path, err.strerror))
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS')
    if not units or not die or start < 0 or end < 0:
        fail('%s has no units, die area or components' % path)
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    rows = []
    for match in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count) * int(step) / units))
    if not rows:
        fail('%s has no rows of one line each' % path)

    # Read one statement at a time, so that a statement split over lines is still read
    section = text[start:end]
    declared = int(re.match(r'\nCOMPONENTS (\d+) ;', section).group(1))
    cells = []
    for statement in section[section.index(';') + 1:].split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        match = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if not match:
            fail('component not placed or not understood: %s' % statement[:100])
        name, master, _, x, y, orient = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    if len(cells) != declared:
        fail('%s declares %d components, %d read' % (path, declared, len(cells)))
    return die, rows, cells


def read_lefs(paths):
    sizes = {}
    sites = {}
    for path in paths:
        try:
            text = open(path, encoding='latin-1').read()
        except OSError as err:
            fail('cannot read %s: %s' % (path, err.strerror))
        for kind, table in (('MACRO', sizes), ('SITE', sites)):
            for match in re.finditer(r'^%s (\S+)\s*\n(.*?)^END \1' % kind, text, re.S | re.M):
                size = re.search(r'SIZE (\S+) BY (\S+)', match.group(2))
                if size:
                    table.setdefault(match.group(1), (float(size.group(1)), float(size.group(2))))
    return sizes, sites


def region_of(x, y, banks, die):
    west = min(bank[0] for bank in banks)
    east = max(bank[2] for bank in banks)
    south_top = max(bank[3] for bank in banks if bank[1] < die[3] / 2)
    north_bottom = min(bank[1] for bank in banks if bank[1] > die[3] / 2)
    if x < west:
        return 'W'
    if x > east:
        return 'E'
    if south_top < y < north_bottom:
        return 'C'
    unit = 0 if x < (west + east) / 2 else 1
    row = 0 if y < die[3] / 2 else 2
    return 'U%d' % (row + unit)


def keep_out_areas(macros, die):
    areas = []
    for name, master, x0, y0, x1, y1 in macros:
        areas.append((x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO))
        if master != 'fakeram7_256x256':
            continue
        side_a = '_a.' in name
        if side_a:
            areas.append((x1 + HALO, y0, x1 + HALO + PIN_STRIP, y1))
        else:
            areas.append((x0 - HALO - PIN_STRIP, y0, x0 - HALO, y1))
        engine = re.search(r'g_engine\\?\[(\d)\\?\]', name)
        if not engine:
            fail('bank %s names no engine' % name)
        # Keep off both west corners of an east unit's bank b, where the router is already at capacity
        if not side_a and int(engine.group(1)) % 2 == 1:
            for corner_y in (y0, y1):
                areas.append((x0 - HALO - CORNER, corner_y - CORNER, x0, corner_y + CORNER))
            # Keep off the end of the east band beyond its outer edge, where the row's parity buses meet their pins
            if (y0 + y1) / 2 > (die[1] + die[3]) / 2:
                areas.append((x1, y1 - EAST_END, die[2], die[3]))
            else:
                areas.append((x1, die[1], die[2], y0 + EAST_END))
    return areas


def free_area_map(die, rows, sites, cells, sizes):
    nx, ny = int(die[2]) + 2, int(die[3]) + 2
    area = numpy.zeros((nx, ny))
    for site, x, y, width in rows:
        if site not in sites:
            fail('no LEF size for site %s' % site)
        height = sites[site][1]
        j = int(y + height / 2)
        x_end = x + width
        i0, i1 = int(x), int(x_end)
        if i0 == i1:
            area[i0, j] += width * height
            continue
        area[i0, j] += (i0 + 1 - x) * height
        area[i0 + 1:i1, j] += height
        area[i1, j] += (x_end - i1) * height
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail('no LEF size for %s (%s)' % (master, name))
        width, height = sizes[master]
        if master.startswith('fakeram'):
            continue
        i = min(nx - 1, max(0, int(x + width / 2)))
        j = min(ny - 1, max(0, int(y + height / 2)))
        area[i, j] -= width * height
    total = numpy.zeros((nx + 1, ny + 1))
    total[1:, 1:] = area.cumsum(0).cumsum(1)
    return total


def distances(points, registers):
    return (numpy.abs(points[:, None, 0] - registers[None, :, 0])
            + numpy.abs(points[:, None, 1] - registers[None, :, 1]))


def reach_matrix(points, registers, radius):
    # One row per register, one column per centre, so that a set of registers is a block of rows
    reach = numpy.zeros((len(registers), len(points)), bool)
    for start in range(0, len(registers), CHUNK):
        reach[start:start + CHUNK] = distances(registers[start:start + CHUNK], points) <= radius
    return reach


def greedy_cover(reach):
    left = numpy.ones(reach.shape[0], bool)
    gain = reach.sum(0, dtype=numpy.int32)
    picks = []
    while left.any():
        best = int(numpy.argmax(gain))
        if gain[best] == 0:
            fail('%d registers out of reach of every allowed centre' % left.sum())
        picks.append(best)
        taken = left & reach[:, best]
        gain -= reach[taken].sum(0, dtype=numpy.int32)
        left &= ~taken
    return picks


def move_to_cover(reach, picks):
    # Move one cluster at a time to the centre that leaves the fewest registers unreached
    picks = list(picks)
    total = reach[:, picks].sum(1, dtype=numpy.int32)
    while (total == 0).any():
        best = ((total == 0).sum(), None, None)
        for k, index in enumerate(picks):
            need = (total - reach[:, index]) == 0
            gain = reach[need].sum(0, dtype=numpy.int32)
            move = int(numpy.argmax(gain))
            if need.sum() - gain[move] < best[0]:
                best = (need.sum() - gain[move], k, move)
        if best[1] is None:
            return None
        total = total - reach[:, picks[best[1]]] + reach[:, best[2]]
        picks[best[1]] = best[2]
    return picks


def fewer_clusters(reach, picks, points):
    # Drop a cluster and move the rest, the one nearest to another first, until no cluster can go
    picks = list(picks)
    while len(picks) > 1:
        gaps = []
        for k, index in enumerate(picks):
            others = [other for other in picks if other != index]
            gaps.append((numpy.abs(points[others] - points[index]).sum(1).min(), k))
        for gap, k in sorted(gaps):
            fewer = move_to_cover(reach, picks[:k] + picks[k + 1:])
            if fewer is not None:
                picks = fewer
                break
        else:
            break
    return picks


def spread_clusters(reach, points, picks):
    # Move each cluster, nearest pair first, to the allowed centre farthest from the others that still reaches
    # every register that no other cluster reaches
    picks = list(picks)
    moved = True
    while moved:
        moved = False
        total = reach[:, picks].sum(1, dtype=numpy.int32)
        order = []
        for k, index in enumerate(picks):
            others = [other for other in picks if other != index]
            order.append((numpy.abs(points[others] - points[index]).sum(1).min(), k))
        for gap, k in sorted(order):
            others = [other for other in picks if other != picks[k]]
            need = (total - reach[:, picks[k]]) == 0
            fits = numpy.flatnonzero(reach[need].all(0)) if need.any() else numpy.arange(len(points))
            spacing = numpy.abs(points[fits][:, None, :] - points[others][None, :, :]).sum(2).min(1)
            best = int(fits[numpy.argmax(spacing)])
            if spacing.max() > gap + 1.0:
                picks[k] = best
                moved = True
                break
    return picks


def merge_pairs(reach, points, registers, picks, radius):
    # Replace two clusters by one placed between the registers that only the two reach, and keep the merge
    # where moving the clusters one at a time still reaches every register
    picks = list(picks)
    merged = []
    again = True
    while again:
        again = False
        total = reach[:, picks].sum(1, dtype=numpy.int32)
        pairs = []
        for a in range(len(picks)):
            for b in range(a + 1, len(picks)):
                gap = numpy.abs(points[picks[a]] - points[picks[b]]).sum()
                if gap < 2 * radius:
                    pairs.append((gap, a, b))
        for gap, a, b in sorted(pairs):
            alone = (total - reach[:, picks[a]] - reach[:, picks[b]]) == 0
            if alone.any():
                gain = reach[alone].sum(0, dtype=numpy.int32)
                fits = numpy.flatnonzero(gain == gain.max())
                worst = distances(points[fits], registers[alone]).max(1)
                choice = int(fits[numpy.argmin(worst)])
            else:
                middle = (points[picks[a]] + points[picks[b]]) / 2
                choice = int(numpy.argmin(numpy.abs(points - middle).sum(1)))
            others = [index for k, index in enumerate(picks) if k not in (a, b)]
            trial = move_to_cover(reach, others + [choice])
            if trial is None:
                continue
            merged.append((tuple(points[picks[a]]), tuple(points[picks[b]]), tuple(points[trial[-1]]), gap))
            picks = trial
            again = True
            break
    return picks, merged


def overlap_summary(reach, points, picks):
    # Closest pair of centres, and the fewest registers that a cluster alone reaches
    closest = None
    for a in range(len(picks)):
        for b in range(a + 1, len(picks)):
            gap = numpy.abs(points[picks[a]] - points[picks[b]]).sum()
            closest = gap if closest is None else min(closest, gap)
    total = reach[:, picks].sum(1, dtype=numpy.int32)
    alone = min(int(numpy.count_nonzero(reach[:, index] & (total == 1))) for index in picks)
    return closest or 0.0, alone


def name_clusters(centres, banks, die):
    named = {}
    for cx, cy in sorted(centres):
        named.setdefault(region_of(cx, cy, banks, die), []).append((cx, cy))
    plan = []
    for region in sorted(named):
        for index, (cx, cy) in enumerate(sorted(named[region], key=lambda c: (c[1], c[0]))):
            label = chr(ord('A') + index) if region.startswith('U') else str(index + 1)
            plan.append((region + label, REGION_NAMES[region], cx, cy))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--lef', action='append', required=True, help='LEF with cell and site sizes (repeatable)')
    parser.add_argument('--radius', type=float, default=37.0, help='planned reach in um')
    parser.add_argument('--out', required=True, help='cluster plan to write')
    args = parser.parse_args()

    # Read the placed design
    die, rows, cells = read_def(args.def_file)
    sizes, sites = read_lefs(args.lef)
    macros = []
    for name, master, x, y, orient in cells:
        if master.startswith('fakeram'):
            if master not in sizes:
                fail('no LEF size for %s' % master)
            width, height = sizes[master]
            macros.append((name, master, x, y, x + width, y + height))
    if len(macros) != 9:
        fail('%d macros found, 9 expected' % len(macros))
    banks = [macro[2:] for macro in macros if macro[1] == 'fakeram7_256x256']
    registers = numpy.array([(x, y) for name, master, x, y, orient in cells
                             if master.startswith(REGISTER_PREFIXES) and not name.startswith('spare_')])
    if len(registers) == 0:
        fail('no registers in %s' % args.def_file)
    print('plan_spares: %d cells, %d registers, %d rows' % (len(cells), len(registers), len(rows)))

    # Collect the allowed centres
    areas = keep_out_areas(macros, die)
    free = free_area_map(die, rows, sites, cells, sizes)
    nx, ny = free.shape[0] - 1, free.shape[1] - 1

    def free_near(x, y):
        i0, i1 = max(0, int(x - FREE_WINDOW)), min(nx, int(x + FREE_WINDOW))
        j0, j1 = max(0, int(y - FREE_WINDOW)), min(ny, int(y + FREE_WINDOW))
        return free[i1, j1] - free[i0, j1] - free[i1, j0] + free[i0, j0]

    candidates = []
    for x in numpy.arange(die[0] + EDGE, die[2] - EDGE, STEP):
        for y in numpy.arange(die[1] + EDGE, die[3] - EDGE, STEP):
            if any(x0 - MARGIN <= x <= x1 + MARGIN and y0 - MARGIN <= y <= y1 + MARGIN
                   for x0, y0, x1, y1 in areas):
                continue
            if free_near(x, y) >= MIN_FREE:
                candidates.append((x, y))
    if not candidates:
        fail('no allowed centre')
    points = numpy.array(candidates)
    reach = reach_matrix(points, registers, args.radius)
    print('plan_spares: %d allowed centres, reach %.1f um' % (len(points), args.radius))

    # Cover the registers greedily
    greedy = greedy_cover(reach)
    print('plan_spares: greedy cover %d clusters' % len(greedy))

    # Plan without merging, for comparison
    plain = fewer_clusters(reach, greedy, points)
    closest, alone = overlap_summary(reach, points, plain)
    print('plan_spares: without merging %d clusters, closest centres %.0f um apart, at least %d registers '
          'that one cluster alone reaches' % (len(plain), closest, alone))

    # Merge close pairs, then try one cluster fewer
    merged_picks, merged = merge_pairs(reach, points, registers, greedy, args.radius)
    for first, second, into, gap in merged:
        print('plan_spares: merged (%.0f, %.0f) and (%.0f, %.0f), %.0f um apart, into (%.0f, %.0f)'
              % (first + second + (gap,) + into))
    picks = fewer_clusters(reach, merged_picks, points)
    closest, alone = overlap_summary(reach, points, picks)
    print('plan_spares: with merging %d clusters (%d merges, %d after them), closest centres %.0f um apart, '
          'at least %d registers that one cluster alone reaches' % (len(picks), len(merged), len(merged_picks),
                                                                     closest, alone))


    # Spread both plans, dropping any cluster that spreading leaves with no register of its own
    def spread(plan):
        while True:
            count = len(plan)
            plan = fewer_clusters(reach, spread_clusters(reach, points, plan), points)
            if len(plan) == count:
                return plan

    plain = spread(plain)
    picks = spread(picks)
    closest, alone = overlap_summary(reach, points, picks)
    print('plan_spares: spread, %d clusters %.0f um apart at the closest, at least %d registers that one cluster '
          'alone reaches' % (len(picks), closest, alone))

    # Keep the plan without merging where merging gained no cluster and left two centres closer
    if len(plain) <= len(picks) and overlap_summary(reach, points, plain)[0] > closest:
        print('plan_spares: merging saved no cluster and left centres %.0f um apart, so the plan without it stands'
              % closest)
        picks = plain

    # Verify the cover, and that no cluster is spare
    if overlap_summary(reach, points, picks)[1] == 0:
        fail('a cluster reaches no register that the others miss')
    worst = distances(points[picks], registers).min(0)
    if worst.max() > args.radius + 1e-9:
        fail('the plan leaves registers %.1f um from every centre' % worst.max())

    # Write the plan
    plan = name_clusters([tuple(points[index]) for index in picks], banks, die)
    with open(args.out, 'w') as out:
        out.write('# Spare-cell clusters: name, region, centre x and y in um\n')
        out.write('# Planned by plan_spares.py on %s, reach %.1f um, %d registers\n'
                  % (args.def_file, args.radius, len(registers)))
        out.write('# Greedy cover %d, %d merges, %d clusters (%d without merging), farthest register %.1f um\n'
                  % (len(greedy), len(merged), len(plan), len(plain), worst.max()))
        for name, region, cx, cy in plan:
            out.write('%s %s %.3f %.3f\n' % (name, region, cx, cy))
    print('plan_spares: %d clusters, %d saved by merging, farthest register %.1f um, written to %s'
          % (len(plan), len(plain) - len(plan), worst.max(), args.out))


if __name__ == '__main__':
    main()
