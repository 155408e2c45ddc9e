#!/usr/bin/env python3
"""Copy a layout netlist for eqcheck without its scan outputs and physical-only cells."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)\w*$")


def strip(text, ports):
    # Drop the ports from the module header and turn their declarations into wires
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_netlist: no port {port} in the module header")
        names.remove(port)
        text, count = re.subn(r"\boutput(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + match.group(1) + port + ";", text)
        if not count:
            sys.exit(f"strip_netlist: no output declaration of {port}")
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Remove instances of cells that have no function
    kept = []
    removed = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if skipping:
            if ";" in line:
                skipping = False
            continue
        words = line.split()
        if len(words) >= 2 and PHYSICAL.match(words[0]):
            removed += 1
            skipping = ";" not in line
            continue
        kept.append(line)
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text, removed = strip(text, args.remove_port)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"strip_netlist: {args.output}, ports removed: {' '.join(args.remove_port) or 'none'}, "
          f"physical cells removed: {removed}")


if __name__ == "__main__":
    main()
