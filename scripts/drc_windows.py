#!/usr/bin/env python3
"""Count the die's 10 um windows that sign-off's DRC runs drew.

Each argument is a sign-off output folder whose drc/ holds the clipped window
layouts (windowN.gds). A window is named by the lower-left corner of its
layout's bounding box, rounded to 10 um. Prints the windows of each run and
how many distinct windows all runs drew together.
"""
import glob
import os
import sys

import klayout.db as kdb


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


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py SIGNOFF_OUT...")
    union = set()
    for folder in sys.argv[1:]:
        found, count = windows(folder)
        print("drc_windows: %s: %d window layouts, %d distinct windows" % (folder, count, len(found)))
        union |= found
    print("drc_windows: %d distinct windows in all" % len(union))


if __name__ == "__main__":
    main()
