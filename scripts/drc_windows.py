#!/usr/bin/env python3
"""Count the die's 10 um windows that sign-off's DRC runs drew.

Each argument is a sign-off output folder whose drc/ holds the clipped window
layouts (windowN.gds). A window is named by the lower-left corner of its
layout's bounding box, rounded to 10 um. Prints the windows of each run and
how many distinct windows all runs drew together. With --changed OLD.def
NEW.def, also counts the cells that one layout adds or removes against the
other, and how many of them lie in a drawn window; --spares DEF counts the spare cells of
one layout so. With --wires OLD.def NEW.def, also lists
the windows that the wires of nets changed between the two layouts cross, and
which of them no run drew.
"""
import glob
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_routes  # noqa: E402

WINDOW_UM = 10.0


def windows(folder):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit("drc_windows: no window layouts in %s/drc" % folder)
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("drc_windows: %s has %d top cells" % (path, len(tops)))
        key = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                key.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                            round(box.right, 3), round(box.top, 3)))
        if not key:
            sys.exit("drc_windows: %s is empty" % path)
        found.add(tuple(sorted(key)))
    return found, len(paths)


def window_box(path):
    """The window's own area: the smallest layer box of its clipped layout, since nets reach beyond it"""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() >= 5 and box.height() >= 5]
    if not boxes:
        sys.exit("drc_windows: %s has no layer box" % path)
    return min(boxes, key=lambda box: box.width() * box.height())


def components(path):
    placed = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    placed[match.group(1)] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not placed:
        sys.exit("drc_windows: no placed components in %s" % path)
    return placed


def main():
    args = sys.argv[1:]
    changed = None
    wires = None
    spares = None
    while len(args) >= 2 and args[0] in ("--changed", "--wires", "--spares"):
        if args[0] == "--spares":
            spares = args[1]
            args = args[2:]
            continue
        if len(args) < 3:
            break
        if args[0] == "--changed":
            changed = (args[1], args[2])
        else:
            wires = (args[1], args[2])
        args = args[3:]
    if not args:
        sys.exit("usage: drc_windows.py [--changed OLD.def NEW.def] [--wires OLD.def NEW.def] [--spares DEF] "
                 "SIGNOFF_OUT...")
    union = set()
    boxes = []
    for folder in args:
        found, count = windows(folder)
        print("drc_windows: %s: %d window layouts, %d distinct windows" % (folder, count, len(found)))
        union |= found
        boxes += [window_box(path) for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))]
    print("drc_windows: %d distinct windows in all" % len(union))
    if changed or spares:
        if spares:
            old = {}
            new = {name: place for name, place in components(spares).items() if name.startswith("spare_")}
            if not new:
                sys.exit("drc_windows: no spare cells in %s" % spares)
        else:
            old = components(changed[0])
            new = components(changed[1])
        added = [name for name in set(new) - set(old) if not name.startswith("FILLER")]
        cells = [(name, new[name]) for name in added]
        cells += [(name, old[name]) for name in set(old) - set(new) if not name.startswith("FILLER")]
        drawn = {name for name, cell in cells
                 if any(box.left <= cell[0] <= box.right and box.bottom <= cell[1] <= box.top for box in boxes)}
        print("drc_windows: %d cells added or removed, %d of them in a drawn window" % (len(cells), len(drawn)))

        # Report spare clusters by name, with the clusters that no window holds a cell of
        clusters = {}
        for name in added:
            match = re.match(r"spare_([A-Z0-9]+)_", name)
            if match:
                clusters.setdefault(match.group(1), []).append(name in drawn)
        if clusters:
            missed = sorted(cluster for cluster, seen in clusters.items() if not any(seen))
            for cluster in sorted(clusters):
                print("drc_windows: cluster %-4s %2d of %2d cells in a drawn window"
                      % (cluster, sum(clusters[cluster]), len(clusters[cluster])))
            print("drc_windows: %d of %d spare clusters with a cell in a drawn window; none drawn: %s"
                  % (len(clusters) - len(missed), len(clusters), " ".join(missed) if missed else "-"))

    if wires:
        report_wire_windows(wires, boxes)


def report_wire_windows(wires, boxes):
    """Windows, by column and row of 10 um, that the changed nets' new wires cross"""
    try:
        old, units = compare_routes.read_def(wires[0])
        new, _ = compare_routes.read_def(wires[1])
        old_nets = compare_routes.read_nets(old["NETS"])
        new_nets = compare_routes.read_nets(new["NETS"])
    except compare_routes.CheckError as error:
        sys.exit("drc_windows: %s" % error)
    drawn = set()
    for box in boxes:
        drawn.add((int((box.left + box.right) / 2 // WINDOW_UM), int((box.bottom + box.top) / 2 // WINDOW_UM)))
    crossed = {}
    for name, (pins, route) in new_nets.items():
        if name in old_nets and old_nets[name] == (pins, route):
            continue
        for element in set(route) - set(old_nets.get(name, ((), []))[1]):
            if element[0] == "wire":
                (x1, y1), (x2, y2) = element[2], element[3]
            else:
                (x1, y1) = (x2, y2) = element[2]
            for column in range(int(x1 / units // WINDOW_UM), int(x2 / units // WINDOW_UM) + 1):
                for row in range(int(y1 / units // WINDOW_UM), int(y2 / units // WINDOW_UM) + 1):
                    crossed.setdefault((column, row), set()).add(name)
    if not crossed:
        sys.exit("drc_windows: no net's wires changed between %s and %s" % wires)
    for window in sorted(crossed):
        print("drc_windows: window at %3d, %3d um %-9s %s" % (window[0] * WINDOW_UM, window[1] * WINDOW_UM,
              "drawn" if window in drawn else "not drawn", " ".join(sorted(crossed[window]))))
    missed = sorted(window for window in crossed if window not in drawn)
    print("drc_windows: %d windows crossed by changed wires, %d drawn; not drawn: %s"
          % (len(crossed), len(crossed) - len(missed),
             " ".join("(%d, %d)" % (w[0] * WINDOW_UM, w[1] * WINDOW_UM) for w in missed) if missed else "-"))


if __name__ == "__main__":
    main()
