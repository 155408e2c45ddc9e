# Timing model against flat timing

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--flat", required=True, help="port timing of the flat block, from flat_ports.tcl")
parser.add_argument("--sdc", required=True, help="constraints that give the output load")
parser.add_argument("--corner", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest optimism allowed, ps")
args = parser.parse_args()

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# Liberty groups as (name, arguments, attributes, children)
def read_groups(text):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    stack = [("root", [], {}, [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            values = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((token, values, {}, []))
                position = close + 2
            else:
                stack[-1][2][token] = values
                position = close + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        position += 1
    return stack[0]


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def interpolate(axis, table, value):
    if len(axis) == 1:
        return table[0]
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return table[index] + (table[index + 1] - table[index]) * (value - low) / (high - low)


# Model arcs at the flat session's conditions: ideal clock and input edges, the constraints' output load
with open(args.sdc) as handle:
    load = float(re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", handle.read(), re.M).group(1))
with open(args.lib) as handle:
    library = read_groups(handle.read())[3][0]
templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
cell = next(group for group in library[3] if group[0] == "cell")

pins = [group for group in cell[3] if group[0] == "pin"]
pins += [pin for bus in cell[3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
model = {}
for pin in pins:
    name = pin[1][0]
    own = float(pin[2].get("capacitance", 0))
    for timing in pin[3]:
        if timing[0] != "timing":
            continue
        kind = timing[2].get("timing_type")
        clock = timing[2].get("related_pin")
        for table in timing[3]:
            edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                    "cell_fall": "fall"}.get(table[0])
            if edge is None:
                continue
            values = numbers(table[2]["values"])
            if kind in ("setup_rising", "hold_rising"):
                model[(name, clock, kind.split("_")[0], edge)] = values[0]
            elif kind == "rising_edge":
                template = templates[table[1][0]]
                loads = numbers(template["index_2"]) if "index_2" in template else numbers(template["index_1"])
                row = values[:len(loads)]
                side = "early" if "sdf_cond" in timing[2] else "late"
                model[(name, clock, side, edge)] = interpolate(loads, row, load + own)

flat = {}
with open(args.flat) as handle:
    next(handle)
    for line in handle:
        port, clock, kind, edge, value = line.split("\t")
        flat[(port, clock, kind, edge)] = float(value)

# Largest difference of each kind of arc
# A model is optimistic where it lets the parent accept what flat timing refuses: a smaller setup or hold
# requirement, a shorter late or a longer early clock-to-output delay. Only optimism beyond the limit fails, and the
# largest difference either way is reported.
kinds = {"setup": ("setup", 1), "hold": ("hold", 1), "late": ("clock-to-output, late", 1),
         "early": ("clock-to-output, early", -1)}
failures = 0
for kind, (label, sign) in kinds.items():
    keys = sorted(key for key in set(model) | set(flat) if key[2] == kind)
    both = [key for key in keys if key in model and key in flat]
    model_only = [key for key in keys if key not in flat]
    flat_only = [key for key in keys if key not in model]
    optimism = {key: sign * (flat[key] - model[key]) for key in both}
    worst = max(both, key=lambda key: abs(optimism[key]), default=None)
    most = max(both, key=lambda key: optimism[key], default=None)
    difference = abs(optimism[worst]) if worst else 0.0
    optimistic = max(optimism[most], 0.0) if most else 0.0
    where = f", at {worst[0]} {worst[3]} against {worst[1]}: model {model[worst]:.2f}, flat {flat[worst]:.2f}" \
        if worst else ""
    ok = bool(both) and optimistic <= args.limit and not model_only and not flat_only
    print(f"{'pass' if ok else 'FAIL'}: {args.corner} {label}: {len(both)} arcs, largest difference "
          f"{difference:.2f} ps{where}; most optimistic {optimistic:.2f} ps"
          + (f" at {most[0]} {most[3]}" if optimistic > 0 else ""))
    for missing, side in ((model_only, "the model alone"), (flat_only, "flat timing alone")):
        if missing:
            shown = ", ".join(f"{key[0]} {key[3]} against {key[1]}" for key in missing[:5])
            print(f"views: {len(missing)} {label} arcs in {side}: {shown}")
    failures += 0 if ok else 1

print(f"views: output load {load} fF, limit {args.limit} ps")
if failures:
    print(f"views: {failures} kinds of arc of the {args.corner} model differ from flat timing")
    sys.exit(1)
print(f"views: the {args.corner} model matches flat timing")
