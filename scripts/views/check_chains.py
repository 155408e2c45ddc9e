# Scan chains traced through the netlist against the chain file

import argparse
import fnmatch
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--unchained", action="append", default=[],
                    help="name pattern of scan flops that stay out of the chains")
args = parser.parse_args()

CHAIN = re.compile(r"^chain (\d+) clock (\S+) edge (\S+) length (\d+) scan_in (\S+) scan_out (\S+)$")
PASSING = re.compile(r"^(BUF|HB\d|INV)")

# Chain file
chains = []
with open(args.chains) as handle:
    for line in handle:
        match = CHAIN.match(line.strip())
        if match:
            chains.append({"index": int(match.group(1)), "scan_in": match.group(5), "scan_out": match.group(6),
                           "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())

# Loads of every net, and the output of each buffer, delay cell and inverter
netlist = Netlist(args.netlist)
loads = {}
for name, (cell, pins) in netlist.instances.items():
    for pin, net in pins.items():
        if net is not None and pin not in ("Y", "QN", "Q"):
            loads.setdefault(net, []).append((name, pin))
for port, direction in netlist.ports.items():
    if direction == "output":
        loads.setdefault(port, []).append(("PIN", port))


# Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions on the way
def follow(net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "PIN":
                found.append((("PIN", pin), inversions))
                continue
            cell, pins = netlist.instances[name]
            if pin == "SI":
                found.append(((name, pin), inversions))
            elif PASSING.match(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + (cell.startswith("INV"))))
    return found


# Trace each chain from its scan input
failures = 0
traced_flops = 0
for chain in chains:
    order = []
    faults = []
    inversions = 0
    net = chain["scan_in"]
    while True:
        reached = follow(net)
        flops = [(target, count) for target, count in reached if target[0] != "PIN"]
        outputs = [(target, count) for target, count in reached if target[0] == "PIN"]
        if len(flops) > 1:
            faults.append(f"{net} reaches {len(flops)} scan inputs")
            break
        if flops:
            (flop, _), count = flops[0]
            if flop in order:
                faults.append(f"{flop} is reached twice")
                break
            order.append(flop)
            inversions += count + 1
            net = netlist.instances[flop][1].get("QN") or netlist.instances[flop][1].get("Q")
            continue
        ends = [count for target, count in outputs if target[1] == chain["scan_out"]]
        if ends:
            inversions += ends[0]
        else:
            faults.append(f"{net} ends at {[target[1] for target, count in outputs] or 'no port'}")
        break
    traced_flops += len(order)
    first = next((position for position, (a, b) in enumerate(zip(order, chain["flops"])) if a != b),
                 None if len(order) == len(chain["flops"]) else min(len(order), len(chain["flops"])))
    if first is not None:
        listed = chain["flops"][first] if first < len(chain["flops"]) else "the end"
        found = order[first] if first < len(order) else "the end"
        faults.append(f"flop {first + 1} from the scan input is {found} in the netlist and {listed} in the chain file")
    ok = not faults
    print(f"{'pass' if ok else 'FAIL'}: chain {chain['index']}: {len(order)} flops from {chain['scan_in']} to "
          f"{chain['scan_out']} in the chain file's order, {inversions} inversions"
          + ("" if ok else f" ({'; '.join(faults)})"))
    failures += 0 if ok else 1

# Every scan flop of the netlist is in a chain
scan_names = [name for name, (cell, pins) in netlist.instances.items() if "SI" in pins]
left_out = [name for name in scan_names
            if any(fnmatch.fnmatchcase(name.lstrip("\\").rstrip(), pattern) for pattern in args.unchained)]
if args.unchained:
    print(f"views: {len(left_out)} scan flops matching {' '.join(args.unchained)} left out of the chains")
scan_flops = len(scan_names) - len(left_out)
ok = traced_flops == scan_flops
print(f"{'pass' if ok else 'FAIL'}: the chains hold {traced_flops} of the netlist's {scan_flops} scan flops")
failures += 0 if ok else 1

if failures:
    print(f"views: {failures} chain checks failed")
    sys.exit(1)
print(f"views: {len(chains)} chains traced in the netlist as in the chain file")
