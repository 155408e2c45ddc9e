"""Netlist comparison of two releases: the new netlist keeps every old instance and its nets, and only adds"""

import argparse
import fnmatch
import re
import sys

NAME = "netlist-compare"
SHOW = 20
TOKEN_RE = re.compile(
    r"\\\S+"                                   # escaped identifier, up to white space
    r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"           # comments and attributes
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"  # based number
    r"|[A-Za-z_][A-Za-z0-9_$]*"                  # identifier
    r"|\d+"                                      # decimal number
    r"|[()\[\]{},;.:#=]"                         # punctuation
    r"|\S",                                      # anything else, which the parser refuses
    re.S)
SIMPLE_RE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "wand", "wor", "supply0", "supply1", "tri0", "tri1", "reg")
SKIPPED = ("parameter", "localparam", "defparam")


class ParseError(Exception):
    pass


def ident(token):
    # Name an identifier the same way whether it is written escaped or not
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_RE.match(bare) else token
    return token


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = [t for t in TOKEN_RE.findall(text) if t[:2] not in ("//", "/*", "(*")]
        self.i = 0

    def error(self, text):
        near = " ".join(self.tokens[max(0, self.i - 3):self.i + 6])
        raise ParseError("%s: %s, near '%s'" % (self.path, text, near))

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self, expected=None):
        if self.i >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.i]
        if expected is not None and token != expected:
            self.error("expected '%s', found '%s'" % (expected, token))
        self.i += 1
        return token

    def name(self):
        token = self.take()
        first = token[0]
        if first == "\\":
            return ident(token)
        if not (first.isalpha() or first == "_"):
            self.error("expected a name, found '%s'" % token)
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error("expected a number, found '%s'" % token)
        return int(token)

    def skip_balanced(self, open_token, close_token):
        # Skip a bracketed group and return its text
        depth, start = 0, self.i
        while True:
            token = self.take()
            if token == open_token:
                depth += 1
            elif token == close_token:
                depth -= 1
                if depth == 0:
                    return " ".join(self.tokens[start:self.i])

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def term(self):
        # Read one expression: a net, a bit or part of a bus, a constant or a concatenation
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.i + 1] == "{":
                count = self.number()
                self.take("{")
                items = self.term_list("}")
                self.take("}")
                return [("rep", count, items)]
            items = self.term_list("}")
            self.take("}")
            return items
        if token is not None and ("'" in token or token.isdigit()):
            self.take()
            return [("const", token)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [("part", name, msb, lsb)]
        return [("net", name)]

    def term_list(self, close):
        items = []
        while True:
            items.extend(self.term())
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() == close:
                return items
            self.error("expected ',' or '%s'" % close)

    def declaration(self, module, kind):
        # Read input, output, inout or wire names with their ranges
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        width = self.range()
        while True:
            name = self.name()
            if self.peek() == "=":
                self.take("=")
                module["assigns"].append((("net", name), ("=",)) + tuple(self.term()))
            if kind in DIRECTIONS:
                module["ports"][name] = (kind, width)
            module["ranges"][name] = width
            module["wires"].add(name)
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS + NET_KINDS:
                    return
                continue
            return

    def connections(self):
        # Read the ( .PIN(expr), ... ) or positional list of one instance
        conns = {}
        self.take("(")
        if self.peek() == ")":
            self.take(")")
            return conns
        position = 0
        while True:
            if self.peek() == ".":
                self.take(".")
                pin = self.name()
                self.take("(")
                if self.peek() == ")":
                    items = []
                else:
                    items = self.term_list(")")
                self.take(")")
            else:
                pin = "#%d" % position
                items = self.term_list(")") if self.peek() not in (",", ")") else []
            position += 1
            if pin in conns:
                self.error("pin %s connected twice" % pin)
            conns[pin] = items
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(")")
            return conns

    def module(self):
        # Read one module: its ports, declarations, assigns and instances
        self.take("module")
        module = {"name": self.name(), "ports": {}, "ranges": {}, "wires": set(), "assigns": [], "instances": {},
                  "order": []}
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    kind = self.take()
                    self.declaration(module, kind)
                else:
                    self.name()
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.error("no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS + NET_KINDS:
                self.take()
                self.declaration(module, token)
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.term()
                    self.take("=")
                    module["assigns"].append(tuple(left) + (("=",),) + tuple(self.term()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token in SKIPPED:
                while self.take() != ";":
                    pass
            else:
                master = self.name()
                params = ""
                if self.peek() == "#":
                    self.take("#")
                    params = self.skip_balanced("(", ")")
                while True:
                    inst = self.name()
                    if self.peek() == "[":
                        self.error("instance arrays are not supported")
                    if inst in module["instances"]:
                        self.error("instance %s listed twice" % inst)
                    module["instances"][inst] = (master, params, self.connections())
                    module["order"].append(inst)
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")

    def netlist(self):
        modules = []
        while self.peek() is not None:
            if self.peek() == "`":
                self.error("compiler directives are not supported")
            modules.append(self.module())
        if len(modules) != 1:
            raise ParseError("%s: %d modules, but one is expected" % (self.path, len(modules)))
        return modules[0]


def expand(items, ranges):
    # Turn a connection into its bits, each a net name or a constant bit
    bits = []
    for item in items:
        if item[0] == "net":
            width = ranges.get(item[1])
            if width:
                step = -1 if width[0] >= width[1] else 1
                bits.extend("%s[%d]" % (item[1], b) for b in range(width[0], width[1] + step, step))
            else:
                bits.append(item[1])
        elif item[0] == "part":
            step = -1 if item[2] >= item[3] else 1
            bits.extend("%s[%d]" % (item[1], b) for b in range(item[2], item[3] + step, step))
        elif item[0] == "rep":
            bits.extend(expand(item[2], ranges) * item[1])
        elif item[0] == "=":
            bits.append("=")
        else:
            bits.append("'" + item[1])
    return tuple(bits)


def read_netlist(path):
    # Parse a structural netlist and reduce each instance's pins to bit-level nets
    try:
        with open(path, encoding="latin-1") as source:
            text = source.read()
    except OSError as err:
        raise ParseError("cannot read %s: %s" % (path, err.strerror))
    module = Parser(path, text).netlist()
    ranges = module["ranges"]
    instances = {}
    for inst in module["order"]:
        master, params, conns = module["instances"][inst]
        pins = {pin: expand(items, ranges) for pin, items in conns.items() if items}
        instances[inst] = (master, params, pins)
    loads = {}
    for inst, (_, _, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if not bit.startswith("'"):
                    loads.setdefault(bit, []).append((inst, pin))
    nets = set(loads)
    for name in module["wires"]:
        nets.update(expand([("net", name)], ranges))
    assigns = sorted(expand(a, ranges) for a in module["assigns"])
    return {"name": module["name"], "instances": instances, "loads": loads, "ports": module["ports"],
            "assigns": assigns, "nets": nets}


def describe_move(inst, pin, old_bits, new_bits):
    # Name the bits of a pin whose nets changed, counted from the left of a bus connection
    if len(old_bits) == len(new_bits) and len(old_bits) > 1:
        moved = ["bit %d of %d %s -> %s" % (k, len(old_bits), a, b)
                 for k, (a, b) in enumerate(zip(old_bits, new_bits)) if a != b]
        return "%s/%s %s%s" % (inst, pin, ", ".join(moved[:3]), " and %d more" % (len(moved) - 3)
                                if len(moved) > 3 else "")
    return "%s/%s %s -> %s" % (inst, pin, " ".join(old_bits), " ".join(new_bits))


def report(failures, title, items):
    # Record one failure with the first of its cases
    if items:
        failures.append("%s: %d, first %d: %s" % (title, len(items), min(SHOW, len(items)),
                                                  "; ".join(items[:SHOW])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the earlier release")
    parser.add_argument("new", help="netlist of the later release")
    parser.add_argument("--added", action="append", default=[],
                        help="name pattern that every instance only in NEW must match (repeatable)")
    parser.add_argument("--patch", help="INSTANCE PIN NET lines: the only pins that may move to another net")
    args = parser.parse_args()

    # Compare, then report every pass and failure; a comparison that cannot run fails
    failures = []
    passes = []
    try:
        compare(args, failures, passes)
    except ParseError as err:
        failures.append(str(err))
    except Exception as err:
        failures.append("the comparison could not run: %s: %s" % (type(err).__name__, err))
    for text in passes:
        print("PASS: %s" % text)
    for text in failures:
        print("FAIL: %s" % text)
    if failures:
        print("%s: FAIL, %d problem%s" % (NAME, len(failures), "" if len(failures) == 1 else "s"))
        sys.exit(1)
    if args.patch:
        print("%s: PASS, %s keeps every instance of %s and moves only the pins that %s names"
              % (NAME, args.new, args.old, args.patch))
    else:
        print("%s: PASS, %s keeps every instance and net of %s and only adds %s"
              % (NAME, args.new, args.old, ", ".join(args.added)))


def read_patch(path):
    # Read INSTANCE PIN NET lines
    moves = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as err:
        raise ParseError("cannot read %s: %s" % (path, err.strerror))
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        parts = text.split()
        if len(parts) != 3:
            raise ParseError("%s line %d not understood: %s" % (path, number, line.strip()))
        moves[(parts[0], parts[1])] = parts[2]
    if not moves:
        raise ParseError("%s names no pin" % path)
    return moves


def compare(args, failures, passes):
    moves = read_patch(args.patch) if args.patch else {}

    # Read both netlists
    print("%s: reading %s" % (NAME, args.old), flush=True)
    old = read_netlist(args.old)
    print("%s: reading %s" % (NAME, args.new), flush=True)
    new = read_netlist(args.new)
    old_insts, new_insts = old["instances"], new["instances"]
    added = [inst for inst in new_insts if inst not in old_insts]
    missing = [inst for inst in old_insts if inst not in new_insts]
    by_master = {}
    for inst in added:
        by_master[new_insts[inst][0]] = by_master.get(new_insts[inst][0], 0) + 1
    print("%s: module %s: %d instances in old, %d in new; %d added, %d missing"
          % (NAME, new["name"], len(old_insts), len(new_insts), len(added), len(missing)))
    print("%s: added by master: %s" % (NAME, ", ".join("%s %d" % (m, n) for m, n in sorted(by_master.items()))
                                      or "none"))
    if old["name"] != new["name"]:
        failures.append("module %s became %s" % (old["name"], new["name"]))

    # Check the ports and assigns
    port_changes = []
    for port in sorted(set(old["ports"]) | set(new["ports"])):
        if old["ports"].get(port) != new["ports"].get(port):
            port_changes.append("%s %s -> %s" % (port, old["ports"].get(port), new["ports"].get(port)))
    report(failures, "ports changed", port_changes)
    if not port_changes:
        passes.append("the %d ports are the same" % len(old["ports"]))
    old_assigns, new_assigns = set(old["assigns"]), set(new["assigns"])
    assign_changes = ["removed %s" % " ".join(a) for a in sorted(old_assigns - new_assigns)] + \
        ["added %s" % " ".join(a) for a in sorted(new_assigns - old_assigns)]
    report(failures, "assign statements changed", assign_changes)

    # Check that every old instance stays, with its master and its pins on the same nets
    report(failures, "instances of old missing from new", missing)
    master_changes = []
    pin_changes = []
    moved = []
    for inst, (master, params, pins) in old_insts.items():
        if inst not in new_insts:
            continue
        new_master, new_params, new_pins = new_insts[inst]
        if (new_master, new_params) != (master, params):
            master_changes.append("%s %s -> %s" % (inst, master + params, new_master + new_params))
        for pin in sorted(set(pins) | set(new_pins)):
            if pins.get(pin) != new_pins.get(pin):
                key = (inst.lstrip("\\"), pin)
                if key in moves and tuple(b.lstrip("\\") for b in new_pins.get(pin, ())) == (moves[key],):
                    moved.append(key)
                    continue
                pin_changes.append(describe_move(inst, pin, pins.get(pin, ("open",)), new_pins.get(pin, ("open",))))
    report(failures, "old instances with another master", master_changes)
    report(failures, "old instances' pins moved to other nets", pin_changes)
    if moves:
        unmade = sorted("%s/%s" % key for key in moves if key not in moved)
        report(failures, "pins that the patch names but that are not on its net", unmade)
        if not unmade:
            passes.append("the %d pins that the patch names moved to its nets" % len(moves))
    if not (missing or master_changes or pin_changes):
        passes.append("all %d old instances kept, with their masters and pin-to-net connections%s"
                      % (len(old_insts), ", but for the pins that the patch names" if moves else ""))

    # Check that every instance only in new matches the pattern
    unmatched = [inst for inst in added if not any(fnmatch.fnmatchcase(inst.lstrip("\\"), p) for p in args.added)]
    report(failures, "added instances that match no --added pattern (%s)" % (", ".join(args.added) or "none given"),
           ["%s (%s)" % (inst, new_insts[inst][0]) for inst in unmatched])
    if not unmatched:
        passes.append("all %d added instances match %s" % (len(added), ", ".join(args.added) or "no pattern"))

    # Check that the nets only in new touch added instances alone, and that added instances keep off old nets
    added_set = set(added)
    new_only = [net for net in new["loads"] if net not in old["nets"]]
    foreign = []
    for net in new_only:
        for inst, pin in new["loads"][net]:
            if inst not in added_set and (inst.lstrip("\\"), pin) not in moves:
                foreign.append("%s reaches %s/%s" % (net, inst, pin))
    report(failures, "new nets that touch instances other than the added ones", foreign)
    onto_old = []
    for inst in added:
        for pin, bits in new_insts[inst][2].items():
            for bit in bits:
                if bit in old["loads"]:
                    onto_old.append("%s/%s on old net %s" % (inst, pin, bit))
    report(failures, "added instances' pins on nets of old", onto_old)
    if not (foreign or onto_old):
        passes.append("%d nets only in new, each touching added instances alone; no added pin on an old net"
                      % len(new_only))
    print("%s: nets with pins: %d in old, %d in new, %d only in new"
          % (NAME, len(old["loads"]), len(new["loads"]), len(new_only)), flush=True)


if __name__ == "__main__":
    main()
