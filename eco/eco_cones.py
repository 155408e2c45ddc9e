#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the resynthesized netlist"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\],;.:{}=]")


def read_lef_pins(paths):
    """Return {master: {pin: direction}} from LEF files, and the masters of class BLOCK"""
    masters = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    masters[macro][pin] = "input"
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters, blocks


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return (ports, instances) of a flat structural netlist"""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Nets keep an escaped name's backslash, so that \x[3] stays apart from bit 3 of a bus x
    def net_expression():
        name = take()
        if re.match(r"\d+'", name):
            raise SystemExit(f"eco_cones: a constant connection ({name}) is not handled")
        if tokens[position] == "[":
            take()
            index = take()
            take()
            return f"{name}[{index}]"
        return name

    while position < len(tokens):
        word = take()
        if word == "module":
            while take() != ";":
                pass
        elif word in ("input", "output", "wire", "inout"):
            low = high = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            names = []
            while True:
                names.append(plain(take()))
                if take() == ";":
                    break
            if word in ("input", "output"):
                for name in names:
                    if low is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
        elif word == "endmodule":
            break
        elif word == "assign":
            raise SystemExit(f"eco_cones: an assign statement is not handled: {' '.join(tokens[position:position + 4])}")
        else:
            master = word
            name = plain(take())
            if take() != "(":
                raise SystemExit(f"eco_cones: cannot read instance {name}")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    raise SystemExit(f"eco_cones: instance {name} has an unnamed connection")
                pin = take()
                take()
                if tokens[position] == ")":
                    pins[pin] = None
                elif tokens[position] == "{":
                    take()
                    bits = [net_expression()]
                    while take() == ",":
                        bits.append(net_expression())
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = net_expression()
                take()
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                raise SystemExit(f"eco_cones: instance {name} does not end with ';'")
            instances[name] = (master, pins)
    return ports, instances


def is_sequential(master, pins, blocks):
    return master in blocks or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or "CLK" in pins


def matches(name, pattern):
    """Match a name against a pattern in which * is the only wildcard"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, blocks = read_lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)
    print(f"eco_cones: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Index every net's driver
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            raise SystemExit(f"eco_cones: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            direction = masters[master].get(pin)
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin} ({name})")
            if net is not None and direction == "output":
                if net in drivers:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                drivers[net] = ("pin", name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)

    # Find the changed registers
    with open(args.registers) as listing:
        patterns = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    registers = sorted(name for name, (master, pins) in instances.items()
                       if is_sequential(master, pins, blocks) and any(matches(name, p) for p in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in registers):
            raise SystemExit(f"eco_cones: no register matches {pattern}")
    print(f"eco_cones: {len(registers)} changed registers")

    # Walk each register's data input back to registers, macros and ports
    cone = {}
    leaves = {}
    pending = []
    register_inputs = {}
    for register in registers:
        master, pins = instances[register]
        if "D" not in pins:
            raise SystemExit(f"eco_cones: register {register} ({master}) has no D pin")
        register_inputs[register] = pins["D"]
        pending.append(pins["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        driver = drivers[net]
        if driver[0] == "port":
            leaves[net] = ("port", driver[1])
            continue
        name, pin = driver[1], driver[2]
        master, pins = instances[name]
        if is_sequential(master, pins, blocks):
            leaves[net] = ("pin", name, pin)
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_net is not None and masters[master][input_pin] == "input":
                pending.append(input_net)

    # Name the cone's own nets and cells
    net_names = {}
    for net in sorted(seen):
        if net not in leaves:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def reference(net):
        if net in leaves:
            leaf = leaves[net]
            return f"port {tcl_word(leaf[1])}" if leaf[0] == "port" else f"pin {tcl_word(leaf[1])} {leaf[2]}"
        return f"net {net_names[net]}"

    by_master = {}
    with open(args.out, "w") as out:
        out.write(f"# Cones of {len(registers)} registers from {args.netlist}, written by eco/eco_cones.py\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = cone[name]
            by_master[master] = by_master.get(master, 0) + 1
            # An output that the cones leave unread, such as the carry of an adder, stays unconnected
            connections = " ".join(
                f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items())
                if net is not None and (net in net_names or net in leaves))
            out.write(f"  {{{args.prefix}_cell_{index} {master} {tcl_word(name)} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in registers:
            out.write(f"  {{{tcl_word(register)} D {{{reference(register_inputs[register])}}}}}\n")
        out.write("}\n")

    leaf_registers = sorted({leaf[1] for leaf in leaves.values() if leaf[0] == "pin"})
    leaf_ports = sorted({leaf[1] for leaf in leaves.values() if leaf[0] == "port"})
    print(f"eco_cones: {len(cone)} cells in the cones, {len(net_names)} nets of their own")
    print(f"eco_cones: {len(leaf_registers)} registers and {len(leaf_ports)} ports feed them")
    for master in sorted(by_master):
        print(f"  {master:28s} {by_master[master]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
