# Readers for the structural netlist, DEF, LEF and SPEF views

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")
BUS = re.compile(r"\[(\d+):(\d+)\]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return name.replace("\\", "")


def bits(msb, lsb, base):
    step = -1 if msb >= lsb else 1
    return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]


# Flat netlist of one module, its ports and every pin's net, bit by bit
class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.buses = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.name = re.search(r"\bmodule\s+(\S+)", text).group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self._statement(statement)

    def _statement(self, statement):
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1]
            match = BUS.match(rest.strip())
            names = rest[match.end():] if match else rest
            for name in names.split(","):
                name = plain(name.strip())
                expanded = bits(int(match.group(1)), int(match.group(2)), name) if match else [name]
                if match:
                    self.buses[name] = expanded
                for bit in expanded:
                    if words[0] == "wire":
                        self.wires.add(bit)
                    else:
                        self.ports[bit] = words[0]
            return
        if words[0] == "assign":
            raise ValueError(f"assign statements are not read: {statement[:80]}")
        tokens = TOKEN.findall(statement)
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.extend(self._expand(token))
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def _expand(self, token):
        if "'" in token:
            return [None]
        name = plain(token)
        return self.buses.get(name, [name])

    # Pins of each net, with ports as ('PIN', port)
    def connections(self):
        nets = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    nets.setdefault(net, set()).add((name, pin))
        for port in self.ports:
            nets.setdefault(port, set()).add(("PIN", port))
        return nets


# Masters of the components and pins of the nets in a DEF
def read_def(path, sections=("COMPONENTS", "NETS")):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    _def_statement(section, statement, components, nets)
                statement = []
                section = None
                continue
            if words[0] == "-":
                if statement:
                    _def_statement(section, statement, components, nets)
                statement = words
            elif statement and statement[0] == "-":
                if section == "NETS" and words[0] in ("+", "NEW"):
                    if not statement or statement[-1] != "+ROUTE":
                        statement.append("+ROUTE")
                    continue
                statement.extend(words)
    return components, nets


def _def_statement(section, words, components, nets):
    name = unescape(words[1])
    if section == "COMPONENTS":
        components[name] = words[2]
        return
    pins = set()
    position = 2
    while position < len(words) and words[position] not in ("+", "+ROUTE", ";"):
        if words[position] == "(":
            pins.add((unescape(words[position + 1]), unescape(words[position + 2])))
            position += 4
        else:
            position += 1
    nets[name] = pins


# Signal pins of each master and their directions
def signal_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", macro.group(2), re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[macro.group(1)] = pins
    return masters


# Nets that have a D_NET in a SPEF, and the count of D_NET entries
def spef_nets(path):
    names = {}
    found = set()
    count = 0
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                if line.strip():
                    in_map = line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND"))
            if line.startswith("*D_NET"):
                count += 1
                key = line.split()[1]
                found.add(names.get(key, unescape(key)))
    return found, count
