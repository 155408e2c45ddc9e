#!/usr/bin/env python3
"""Write a copy of a block's LEF with one pin moved to the east edge.

A bad input for the orientation check (make orientation-check-bad): the pin's
rectangle keeps its layer, width and y, and its x is moved so that it touches
the macro's east edge.
"""
import re
import sys


RECT_RE = re.compile(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s*;")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_lef_pin.py LEF PIN OUT")
    lef_path, pin, out_path = sys.argv[1:]
    text = open(lef_path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit("move_lef_pin: no SIZE in " + lef_path)
    width = float(size.group(1))
    block = re.search(r"(  PIN %s\n.*?  END %s\n)" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not block:
        sys.exit("move_lef_pin: no pin %s in %s" % (pin, lef_path))
    rects = list(RECT_RE.finditer(block.group(1)))
    if not rects:
        sys.exit("move_lef_pin: pin %s has no RECT" % pin)

    def moved(match):
        x1, y1, x2, y2 = (float(v) for v in match.groups())
        w = x2 - x1
        return "RECT %.4f %.4f %.4f %.4f ;" % (width - w, y1, width, y2)

    new_block = RECT_RE.sub(moved, block.group(1))
    with open(out_path, "w") as out:
        out.write(text.replace(block.group(1), new_block))
    print("move_lef_pin: moved %s to the east edge in %s" % (pin, out_path))


if __name__ == "__main__":
    main()
