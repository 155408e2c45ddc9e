#!/usr/bin/env python3
"""Pins of a new outline against an earlier release's abstract"""
import argparse
import re
import sys

RECT_RE = re.compile(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s*;")
EAST_ORDER = ["m_par0_", "m_par1_", "m_data_", "m_credit_", "m_seal_", "m_par2_", "m_par3_"]


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (top, top), text, re.S | re.M)
    if not macro:
        sys.exit("compare_outline: no macro %s in %s" % (top, path))
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit("compare_outline: no SIZE in " + path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, text_of_pin = block.group(1), block.group(2)
        if re.search(r"USE (POWER|GROUND)", text_of_pin):
            continue
        rect = RECT_RE.search(text_of_pin)
        if not rect:
            sys.exit("compare_outline: pin %s has no shape in %s" % (name, path))
        layer = rect.group(1)
        x0, y0, x1, y1 = (float(rect.group(i)) for i in range(2, 6))
        if x0 <= 0.001:
            side = "west"
        elif x1 >= width - 0.001:
            side = "east"
        elif y1 >= height - 0.001:
            side = "north"
        elif y0 <= 0.001:
            side = "south"
        else:
            side = "inside"
        pins[name] = (layer, side, (x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


def group_of(name):
    match = re.match(r"^(m_[a-z0-9]+_|s_axis_|s_axil_|scan_)", name)
    return match.group(1) if match else name.split("[")[0]


def main():
    # The outline and positions may change; pins, layers, edges and the east order may not
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="LEF of the earlier release")
    parser.add_argument("--new", required=True, help="LEF of the new outline")
    parser.add_argument("--top", default="ardmore_ecs")
    args = parser.parse_args()
    old_w, old_h, old = read_lef(args.old, args.top)
    new_w, new_h, new = read_lef(args.new, args.top)
    failures = []
    print("outline: %.3f x %.3f um (%.1f um2) before, %.3f x %.3f um (%.1f um2) now"
          % (old_w, old_h, old_w * old_h, new_w, new_h, new_w * new_h))
    if set(old) != set(new):
        failures.append("pins differ: %d only before (%s), %d only now (%s)" % (
            len(set(old) - set(new)), " ".join(sorted(set(old) - set(new))[:5]),
            len(set(new) - set(old)), " ".join(sorted(set(new) - set(old))[:5])))
    common = sorted(set(old) & set(new))
    layers = [name for name in common if old[name][0] != new[name][0]]
    if layers:
        failures.append("%d pins changed layer, such as %s" % (len(layers), layers[0]))
    sides = [name for name in common if old[name][1] != new[name][1]]
    if sides:
        failures.append("%d pins changed edge, such as %s (%s to %s)"
                        % (len(sides), sides[0], old[sides[0]][1], new[sides[0]][1]))
    # East groups in order, south to north
    spans = {}
    for name in common:
        if new[name][1] != "east":
            continue
        group = group_of(name)
        low, high = spans.get(group, (1e9, -1e9))
        spans[group] = (min(low, new[name][3]), max(high, new[name][3]))
    order = [group for group in EAST_ORDER if group in spans]
    for below, above in zip(order, order[1:]):
        if spans[below][1] >= spans[above][0]:
            failures.append("east pins of %s do not all lie north of %s" % (above, below))
    print("east groups now, south to north: " + ", ".join(
        "%s %.1f-%.1f um" % (group, *spans[group]) for group in order))
    # Moves by group and edge
    moves = {}
    for name in common:
        key = (old[name][1], group_of(name))
        along = 3 if old[name][1] in ("east", "west") else 2
        moves.setdefault(key, []).append(new[name][along] - old[name][along])
    print("%-7s %-12s %5s %10s %10s" % ("edge", "group", "pins", "least um", "most um"))
    for (side, group), shifts in sorted(moves.items()):
        print("%-7s %-12s %5d %10.2f %10.2f" % (side, group, len(shifts), min(shifts), max(shifts)))
    for failure in failures:
        print("FAIL: " + failure)
    print("compare-outline: %s (%d pins on the same edges and layers)"
          % ("FAIL" if failures else "PASS", len(common)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
