"""Write a copy of a structural netlist with one instance renamed or one of its pins moved to another net"""

import argparse
import re
import sys


def statement_of(text, inst, path):
    # Match the one statement that instantiates inst: master, name, connections up to ';'
    name = re.escape(inst) + (r"\s" if inst.startswith("\\") else r"\b")
    found = list(re.finditer(r"(?m)^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(%s)(\s*\([^;]*;)" % name, text))
    if len(found) != 1:
        sys.exit("edit_netlist: instance %s found %d times in %s" % (inst, len(found), path))
    return found[0]


def pin_of(body, inst, pin):
    # Match the one .PIN(net) of an instance's connections
    found = list(re.finditer(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body))
    if len(found) != 1:
        sys.exit("edit_netlist: pin %s of %s found %d times" % (pin, inst, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("out", help="netlist to write")
    parser.add_argument("--rename", nargs=2, metavar=("INSTANCE", "NEW_NAME"), help="rename an instance")
    parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                        help="move a pin to another net; NET @INST/PIN names the net on another pin")
    args = parser.parse_args()
    if bool(args.rename) == bool(args.move):
        sys.exit("edit_netlist: give one of --rename and --move")
    inst = (args.rename or args.move)[0]

    # Find the instance's statement: master, name, connections up to ';'
    try:
        with open(args.netlist, encoding="latin-1") as source:
            text = source.read()
    except OSError as err:
        sys.exit("edit_netlist: cannot read %s: %s" % (args.netlist, err.strerror))
    match = statement_of(text, inst, args.netlist)
    head, body = match.group(1), match.group(3)

    # Rename the instance, or point the pin at the other net
    if args.rename:
        new_name = args.rename[1] + (" " if args.rename[1].startswith("\\") else "")
        statement = head + new_name + body
        what = "instance %s renamed %s" % (inst, args.rename[1])
    else:
        pin, net = args.move[1], args.move[2]
        if net.startswith("@"):
            other, _, other_pin = net[1:].rpartition("/")
            net = pin_of(statement_of(text, other, args.netlist).group(3), other, other_pin).group(1).strip()
        pins = pin_of(body, inst, pin)
        old_net = pins.group(1).strip()
        if old_net == net:
            sys.exit("edit_netlist: pin %s of %s is already on %s" % (pin, inst, net))
        body = body[:pins.start(1)] + net + (" " if net.startswith("\\") else "") + body[pins.end(1):]
        statement = head + match.group(2) + body
        what = "pin %s/%s moved from %s to %s" % (inst, pin, old_net or "open", net)

    # Write the copy
    with open(args.out, "w", encoding="latin-1") as target:
        target.write(text[:match.start()] + statement + text[match.end():])
    print("edit_netlist: %s, written to %s" % (what, args.out))


if __name__ == "__main__":
    main()
