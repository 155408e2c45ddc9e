# Parasitics of every net of the netlist

import argparse
import sys

from netlist import Netlist, signal_masters, spef_nets

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs, for the pins' directions")
parser.add_argument("--list", required=True, help="file for the nets without parasitics")
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("pass: " if ok else "FAIL: ") + message)
    failures += 0 if ok else 1


netlist = Netlist(args.netlist)
nets = netlist.connections()
annotated, entries = spef_nets(args.spef)
masters = signal_masters(args.lefs)
print(f"views: {len(nets)} nets in the netlist, {entries} D_NET entries in {args.spef}")

# A net whose only pin drives it carries no load. List those, and fail on any other net without parasitics.
missing = sorted(set(nets) - annotated)
dangling = []
loaded = []
with open(args.list, "w") as out:
    for net in missing:
        pins = sorted(nets[net])
        name, pin = pins[0]
        if name == "PIN":
            driver = netlist.ports[pin] == "input"
        else:
            driver = masters.get(netlist.instances[name][0], {}).get(pin) == "OUTPUT"
        out.write(f"{net}\t{' '.join(f'{n}/{p}' for n, p in pins)}\n")
        if len(pins) == 1 and driver:
            dangling.append(net)
        else:
            loaded.append(net)
cells = {}
for net in dangling:
    name, pin = next(iter(nets[net]))
    key = "input port" if name == "PIN" else f"{netlist.instances[name][0]}/{pin}"
    cells[key] = cells.get(key, 0) + 1
print(f"views: {len(missing)} nets without a D_NET, listed in {args.list}: {len(dangling)} unloaded drivers ("
      + ", ".join(f"{key} {count}" for key, count in sorted(cells.items())) + f"), {len(loaded)} others")
check(not loaded, f"every net with a load has parasitics ({len(loaded)} have none: "
      + ", ".join(loaded[:5]) + ")")
foreign = sorted(annotated - set(nets))
check(not foreign and entries == len(annotated),
      f"every D_NET names a net of the netlist once ({len(foreign)} unknown: {', '.join(foreign[:5])}; "
      f"{entries - len(annotated)} repeated)")

if failures:
    print(f"views: {failures} parasitics checks failed")
    sys.exit(1)
print("views: every loaded net of the netlist is annotated")
