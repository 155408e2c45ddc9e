#!/usr/bin/env python3
"""Routing of two DEFs of one layout compared net by net."""

import argparse
import re
import sys

NAME = "compare-routes"


class CheckError(Exception):
    pass


def say(text):
    print("%s: %s" % (NAME, text), flush=True)


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            via = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER" and len(words) >= 2:
                    vias[via].append(words[1].rstrip(";"))
                elif via and words[0] == "END" and len(words) >= 2 and words[1] == via:
                    via = None
    return vias


def statements(lines):
    """Join a DEF section's lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise CheckError("a statement does not end: %s" % " ".join(text)[:80])


def read_def(path):
    sections = {}
    current = None
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if current is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS"):
                current = words[0]
                sections[current] = []
                continue
            if current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                sections[current].append(line)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
        if name not in sections:
            raise CheckError("%s has no %s section" % (path, name))
    if units is None:
        raise CheckError("%s gives no UNITS" % path)
    return sections, units


def def_vias(lines):
    vias = {}
    for statement in statements(lines):
        words = statement.split()
        name = words[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            vias[name] = list(match.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))
        if not vias[name]:
            raise CheckError("via %s has no layers" % name)
    return vias


def parse_route(text, name):
    """Split a net's routing into wires, vias and patches, each with its layers and length."""
    elements = []
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |NEW ", text)[1:]:
        part = re.split(r"\+ (?!ROUTED|FIXED|COVER)", part)[0].rstrip(" ;")
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        x = y = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(points) and len(values) >= 2 and words[index - 1] == "RECT":
                    elements.append(("patch", layer, tuple(points[-1]), tuple(values)))
                else:
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
            elif word == "RECT":
                index += 1
            elif word in ("TAPER", "MASK") or word.startswith("TAPERRULE"):
                index += 2 if word != "TAPER" else 1
            else:
                if not points:
                    raise CheckError("net %s: via %s without a point" % (name, word))
                elements.append(("via", word, points[-1]))
                index += 1
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise CheckError("net %s: wire on %s is not straight" % (name, layer))
            elements.append(("wire", layer, min(start, end), max(start, end)))
    return elements


def read_nets(lines):
    nets = {}
    for statement in statements(lines):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise CheckError("unparsed net statement: %s" % statement[:80])
        name = match.group(1)
        head = re.split(r"\+ ", statement, maxsplit=1)[0]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        route = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        nets[name] = (pins, parse_route(route, name) if route else [])
    return nets


def element_layers(element, vias):
    if element[0] == "via":
        if element[1] not in vias:
            raise CheckError("via %s is defined in neither the LEF nor the DEF" % element[1])
        return vias[element[1]]
    return [element[1]]


def length_by_layer(elements, units):
    lengths = {}
    for element in elements:
        if element[0] == "wire":
            start, end = element[2], element[3]
            lengths[element[1]] = lengths.get(element[1], 0.0) + (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", default=[], help="a LEF whose vias the DEFs use")
    parser.add_argument("--layers", help="comma-separated layers that may change; any other fails")
    parser.add_argument("--max-moved", type=int, help="most nets whose pins stay and whose wires may change")
    args = parser.parse_args()

    failures = []
    say("reading %s and %s" % (args.old, args.new))
    old, units = read_def(args.old)
    new, new_units = read_def(args.new)
    if units != new_units:
        raise CheckError("UNITS differ: %d and %d" % (units, new_units))
    vias = read_lef_vias(args.lef)
    vias.update(def_vias(old["VIAS"]))
    vias.update(def_vias(new["VIAS"]))

    # Cells and supply wiring
    old_cells = sorted(line.strip() for line in old["COMPONENTS"])
    new_cells = sorted(line.strip() for line in new["COMPONENTS"])
    if old_cells != new_cells:
        failures.append("the COMPONENTS sections differ in %d lines" % len(set(old_cells) ^ set(new_cells)))
    say("%d component lines compared" % len(old_cells))
    if [line.strip() for line in old["SPECIALNETS"]] != [line.strip() for line in new["SPECIALNETS"]]:
        failures.append("the SPECIALNETS sections differ")
    if [line.strip() for line in old.get("PINS", [])] != [line.strip() for line in new.get("PINS", [])]:
        failures.append("the PINS sections differ")

    # Signal nets
    old_nets = read_nets(old["NETS"])
    new_nets = read_nets(new["NETS"])
    say("%d nets in the old layout, %d in the new" % (len(old_nets), len(new_nets)))
    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))
    if removed:
        failures.append("nets removed: %s" % ", ".join(removed))
    changed = []
    moved = []
    touched = {}
    for name in sorted(set(new_nets) & set(old_nets)) + added:
        old_pins, old_route = old_nets.get(name, ((), []))
        new_pins, new_route = new_nets[name]
        if old_pins == new_pins and sorted(old_route) == sorted(new_route):
            continue
        (changed if old_pins != new_pins or name in added else moved).append(name)
        difference = set(old_route) ^ set(new_route)
        for element in difference:
            for layer in element_layers(element, vias):
                touched.setdefault(layer, set()).add(name)

    def describe(name):
        lengths = length_by_layer(new_nets[name][1], units)
        old_lengths = length_by_layer(old_nets[name][1], units) if name in old_nets else {}
        layers = sorted(set(layer for element in new_nets[name][1] for layer in element_layers(element, vias)))
        return "%-28s %3d pins  %8.3f um (was %8.3f um)  %s" % (
            name, len(new_nets[name][0]), sum(lengths.values()), sum(old_lengths.values()), " ".join(layers))

    print("Nets whose pins changed (%d)" % len(changed))
    for name in changed:
        print("  " + describe(name))
    print("Nets whose pins stayed and whose wires the router changed (%d)" % len(moved))
    for name in moved:
        print("  " + describe(name))
    print("Layers with changed shapes, and how many nets changed them")
    for layer in sorted(touched, key=lambda text: (text[0], int(re.sub(r"\D", "", text) or 0))):
        print("  %-4s %3d" % (layer, len(touched[layer])))

    if args.layers is not None:
        allowed = set(args.layers.split(","))
        outside = sorted(set(touched) - allowed)
        if outside:
            failures.append("shapes changed on layers outside %s: %s" % (args.layers, ", ".join(outside)))
    if args.max_moved is not None and len(moved) > args.max_moved:
        failures.append("the router changed %d nets whose pins stayed, more than %d" % (len(moved), args.max_moved))

    say("%d nets changed pins, %d more changed wires only, %d layers touched"
        % (len(changed), len(moved), len(touched)))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("%s: %s" % (NAME, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL: %s" % error)
        print("%s: FAIL" % NAME)
        sys.exit(1)
