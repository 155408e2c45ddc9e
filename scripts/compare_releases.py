#!/usr/bin/env python3
"""Differences between the hand-off views of two releases"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def digest(path):
    with open(path, "rb") as source:
        return hashlib.md5(source.read()).hexdigest()


def lef_shapes(text):
    """Return (size, {pin: shape lines}, obstruction lines) of a LEF macro"""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif pin is not None:
            pins[pin].append(" ".join(words))
        elif in_obs:
            obstructions.append(" ".join(words))
    return size, pins, obstructions


def liberty_arcs(text):
    """Return {(pin, related pin, timing type, table): (index 1, index 2, values)} and {pin: capacitance}"""
    arcs = {}
    caps = {}
    templates = {}
    text = text.replace("\\\n", " ")
    stack = []
    pin = None
    related = None
    timing_type = None
    table = None
    template = None
    indices = {}
    values = []
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "lu_table_template":
                template = name
                templates[name] = {}
            elif kind == "pin":
                pin = name
            elif kind == "timing":
                related = None
                timing_type = "combinational"
            elif pin is not None and "timing" in stack:
                table = kind
                indices = dict(templates.get(name, {}))
                values = []
            continue
        if stripped.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "lu_table_template":
                template = None
            elif kind == "pin":
                pin = None
            elif kind == table and table is not None:
                arcs[(pin, related, timing_type, table)] = (indices.get("index_1"), indices.get("index_2"), values)
                table = None
            continue
        index = re.match(r"(index_[12])\s*\(\s*\"([^\"]*)\"", stripped)
        if index:
            numbers = [float(number) for number in index.group(2).split(",")]
            if template is not None:
                templates[template][index.group(1)] = numbers
            elif table is not None:
                indices[index.group(1)] = numbers
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if attribute and pin is not None:
            key, value = attribute.groups()
            if key == "related_pin":
                related = value
            elif key == "timing_type":
                timing_type = value
            elif key == "capacitance" and "timing" not in stack:
                caps[pin] = float(value)
        if table is not None and stripped.startswith("values"):
            values.extend(float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", stripped[6:]))
    return arcs, caps


def interpolate(points, values, x):
    """Linear interpolation on sorted points, extended linearly past the ends"""
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and x > points[upper]:
        upper += 1
    x0, x1 = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def table_at(table, x, y):
    """Value of a one- or two-dimensional table at (x, y)"""
    index_1, index_2, values = table
    if index_2 is None:
        return interpolate(index_1, values, x)
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return interpolate(index_1, [interpolate(index_2, row, y) for row in rows], x)


def table_difference(old, new):
    """Largest difference of two tables, on the union of their index points where the points differ"""
    if old is None or new is None:
        return float("inf")
    if old[:2] == new[:2] and len(old[2]) == len(new[2]):
        return max((abs(a - b) for a, b in zip(old[2], new[2])), default=0.0)
    for table in (old, new):
        size = len(table[0] or []) * len(table[1] or [1])
        if table[0] is None or size != len(table[2]):
            return float("inf")
    if (old[1] is None) != (new[1] is None):
        return float("inf")
    xs = sorted(set(old[0]) | set(new[0]))
    ys = sorted(set(old[1]) | set(new[1])) if old[1] is not None else [0.0]
    return max(abs(table_at(old, x, y) - table_at(new, x, y)) for x in xs for y in ys)


def netlist_cells(text):
    cells = {}
    for match in re.finditer(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        cells[match.group(2)] = match.group(1)
    cells.pop("module", None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of the later release")
    parser.add_argument("--top", default="ardmore_ecs")
    parser.add_argument("--allowed", nargs="*", default=[], help="ports whose timing may change")
    parser.add_argument("--tolerance-ps", type=float, default=0.5, help="arc changes listed")
    parser.add_argument("--limit-ps", type=float, default=3.0,
                        help="largest change of a delay or constraint allowed on other ports")
    parser.add_argument("--transition-limit-ps", type=float, default=5.0,
                        help="largest change of an output transition allowed on other ports")
    parser.add_argument("--abstract-only", action="store_true",
                        help="hold only the abstract's outline and pins; list timing and constraint changes")
    parser.add_argument("--capacitance-limit-ff", type=float, default=0.5,
                        help="largest change of a pin capacitance allowed on other ports")
    args = parser.parse_args()
    top = args.top
    failures = []

    def view(folder, suffix):
        return f"{folder}/{top}{suffix}"

    # Identity of the files
    print("compare_releases: views of", args.old, "against", args.new)
    for suffix in (".gds", ".lef", "_ss.lib", "_ff.lib", ".v", ".spef", "_scan_chains.txt", "_func.sdc",
                   "_shift.sdc"):
        same = digest(view(args.old, suffix)) == digest(view(args.new, suffix))
        print(f"  {top}{suffix:18s} {'same' if same else 'changed'}")

    # Chains, without the comment lines that name the writer
    old_chains = [line for line in read_text(view(args.old, "_scan_chains.txt")).splitlines() if not line.startswith("#")]
    new_chains = [line for line in read_text(view(args.new, "_scan_chains.txt")).splitlines() if not line.startswith("#")]
    print(f"chains: {'same' if old_chains == new_chains else 'changed'}, {sum(1 for line in new_chains if line.startswith('chain'))} chains")

    # Constraints, apart from the register that port budgets are referred to
    reference = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
    for mode in ("func", "shift"):
        old_lines = read_text(view(args.old, f"_{mode}.sdc")).splitlines()
        new_lines = read_text(view(args.new, f"_{mode}.sdc")).splitlines()
        old_references = sorted({match for line in old_lines for match in reference.findall(line)})
        new_references = sorted({match for line in new_lines for match in reference.findall(line)})
        stripped_old = [reference.sub("-reference_pin REF", line) for line in old_lines if not line.startswith("#")]
        stripped_new = [reference.sub("-reference_pin REF", line) for line in new_lines if not line.startswith("#")]
        same = stripped_old == stripped_new
        print(f"SDC {mode}: {'same' if same else 'changed'} apart from the reference pins; reference pins "
              f"{old_references} -> {new_references}")
        if not same and not args.abstract_only:
            failures.append(f"SDC {mode} changed beyond its reference pins")

    # Outline and pins of the abstract
    old_size, old_pins, old_obs = lef_shapes(read_text(view(args.old, ".lef")))
    new_size, new_pins, new_obs = lef_shapes(read_text(view(args.new, ".lef")))
    if old_size != new_size:
        failures.append(f"LEF outline changed: {old_size} to {new_size}")
    moved = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
    if moved:
        failures.append(f"LEF pins changed: {len(moved)}, first {moved[:5]}")
    print(f"LEF: outline {new_size}, {len(new_pins)} pins, {len(moved)} changed; "
          f"obstructions {'same' if old_obs == new_obs else 'changed'}")

    # Timing arcs of the models: delays and constraints, and output transitions, each with its own limit
    for corner in ("ss", "ff"):
        old_arcs, old_caps = liberty_arcs(read_text(view(args.old, f"_{corner}.lib")))
        new_arcs, new_caps = liberty_arcs(read_text(view(args.new, f"_{corner}.lib")))
        if not old_arcs or not new_arcs:
            failures.append(f"{corner}: no timing arcs read")
            continue
        delays = {}
        transitions = {}
        for key in set(old_arcs) | set(new_arcs):
            old_values = old_arcs.get(key)
            new_values = new_arcs.get(key)
            difference = table_difference(old_values, new_values)
            kind = transitions if "transition" in key[3] else delays
            kind[key[0]] = max(kind.get(key[0], 0.0), difference)
        capacitance = {pin: abs(old_caps.get(pin, -1.0) - new_caps.get(pin, -1.0))
                       for pin in set(old_caps) | set(new_caps)}
        capacitance_changed = sorted(pin for pin in capacitance if capacitance[pin] > 0.01)
        listed = sorted(pin for pin in set(delays) | set(transitions)
                        if max(delays.get(pin, 0.0), transitions.get(pin, 0.0)) > args.tolerance_ps)
        print(f"Liberty {corner.upper()}: {len(old_arcs)} tables, {len(listed)} pins changed by more than "
              f"{args.tolerance_ps} ps, {len(capacitance_changed)} pin capacitances changed")
        for pin in listed:
            print(f"  {pin:28s} delay or constraint up to {delays.get(pin, 0.0):.2f} ps, "
                  f"transition up to {transitions.get(pin, 0.0):.2f} ps")
        allowed = ["*"] if args.abstract_only else args.allowed
        if args.abstract_only:
            worst = sorted(((delays.get(pin, 0.0), pin) for pin in delays), reverse=True)[:3]
            print(f"  largest delay or constraint changes: "
                  + ", ".join(f"{pin} {value:.1f} ps" for value, pin in worst))
        guarded = [pin for pin in set(delays) | set(transitions)
                   if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in allowed)]
        outside = sorted(pin for pin in guarded if delays.get(pin, 0.0) > args.limit_ps
                         or transitions.get(pin, 0.0) > args.transition_limit_ps)
        if outside:
            failures.append(f"{corner}: timing changed beyond {args.limit_ps} ps (delays) or "
                            f"{args.transition_limit_ps} ps (transitions) on ports outside {args.allowed}: {outside[:8]}")
        for pin in capacitance_changed:
            print(f"  {pin:28s} capacitance {old_caps.get(pin)} -> {new_caps.get(pin)} fF")
        too_much = [pin for pin in capacitance_changed if capacitance[pin] > args.capacitance_limit_ff
                    and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in allowed)]
        if too_much:
            failures.append(f"{corner}: pin capacitance changed by more than {args.capacitance_limit_ff} fF: "
                            f"{too_much[:8]}")

    # Cells of the netlists
    old_cells = netlist_cells(read_text(view(args.old, ".v")))
    new_cells = netlist_cells(read_text(view(args.new, ".v")))
    added = set(new_cells) - set(old_cells)
    removed = set(old_cells) - set(new_cells)
    resized = [name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name]]
    print(f"netlist: {len(old_cells)} to {len(new_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized")

    for failure in failures:
        print("FAIL:", failure)
    print("compare_releases:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
