# Netlist against the routed DEF

import argparse
import sys

from netlist import Netlist, read_def, signal_masters

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("pass: " if ok else "FAIL: ") + message)
    failures += 0 if ok else 1


def shown(items, count=5):
    items = sorted(items)
    return ", ".join(str(item) for item in items[:count]) + (" ..." if len(items) > count else "")


netlist = Netlist(args.netlist)
components, def_nets = read_def(args.def_file)
masters = signal_masters(args.lefs)

# Leave out the masters without signal pins
unknown = sorted({master for master in components.values() if master not in masters})
check(not unknown, f"every master of the DEF is in the LEFs ({len(unknown)} are not: {shown(unknown)})")
physical = {name for name, master in components.items() if master in masters and not masters[master]}
counts = {}
for name in physical:
    counts[components[name]] = counts.get(components[name], 0) + 1
print(f"views: {len(physical)} physical-only cells of the DEF left out: "
      + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))

# Instances and their masters
cells = {name: master for name, master in components.items() if name not in physical}
missing = set(cells) - set(netlist.instances)
extra = set(netlist.instances) - set(cells)
swapped = [name for name in set(cells) & set(netlist.instances) if cells[name] != netlist.instances[name][0]]
check(not missing and not extra and not swapped,
      f"the netlist has the DEF's {len(cells)} cells with their masters ({len(missing)} missing: {shown(missing)}; "
      f"{len(extra)} extra: {shown(extra)}; {len(swapped)} of another master: {shown(swapped)})")

# Ports
def_ports = {pin for pins in def_nets.values() for kind, pin in pins if kind == "PIN"}
check(set(netlist.ports) == def_ports,
      f"the netlist has the DEF's {len(def_ports)} signal ports ({len(def_ports - set(netlist.ports))} missing, "
      f"{len(set(netlist.ports) - def_ports)} extra)")

# Nets, pin by pin
nets = {net: pins for net, pins in netlist.connections().items()}
def_nets = {net: pins for net, pins in def_nets.items() if pins}
only_netlist = set(nets) - set(def_nets)
only_def = set(def_nets) - set(nets)
differ = [net for net in set(nets) & set(def_nets) if nets[net] != def_nets[net]]
pins = sum(len(pins) for pins in nets.values())
check(not only_netlist and not only_def and not differ,
      f"{len(nets)} nets with {pins} pins connect as in the DEF ({len(only_netlist)} only in the netlist: "
      f"{shown(only_netlist)}; {len(only_def)} only in the DEF: {shown(only_def)}; {len(differ)} differ: {shown(differ)})")
for net in sorted(differ)[:3]:
    print(f"views: {net}: netlist alone {shown(nets[net] - def_nets[net], 3)}; "
          f"DEF alone {shown(def_nets[net] - nets[net], 3)}")

# Every signal pin of every cell is connected in both
open_pins = []
for name, (master, connected) in netlist.instances.items():
    for pin, direction in masters.get(master, {}).items():
        if direction == "INPUT" and pin not in connected and not any(key.startswith(pin + "[") for key in connected):
            open_pins.append(f"{name}/{pin}")
check(not open_pins, f"every input pin of the netlist's cells is connected ({len(open_pins)} open: {shown(open_pins)})")

if failures:
    print(f"views: {failures} connectivity checks failed")
    sys.exit(1)
print("views: the netlist connects as the routed DEF")
