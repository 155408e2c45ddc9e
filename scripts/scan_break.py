#!/usr/bin/env python3
"""Broken copies of a chain file and netlist, for showing that the scan shift check fails."""

import argparse
import re
import shutil
import sys


def chain_members(lines):
    chains = []
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            chains[-1].append(number)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-netlist", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, metavar="CHAIN", help="tie the scan input of a chain's middle flop low")
    fault.add_argument("--swap", metavar="A:B", help="swap the middle flops of two chains in the chain file")
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.read().splitlines()
    chains = chain_members(lines)

    # Cut the chain in the netlist
    if args.cut is not None:
        members = chains[args.cut]
        flop = lines[members[len(members) // 2]].strip()
        with open(args.netlist) as handle:
            netlist = handle.read()
        instance = re.compile(r"(\s\\" + re.escape(flop) + r"\s+\([^;]*?\.SI\()([^()]*)(\))", re.S)
        netlist, count = instance.subn(r"\g<1>1'b0\g<3>", netlist)
        if count != 1:
            sys.exit(f"scan_break: found {flop} {count} times in {args.netlist}")
        with open(args.out_netlist, "w") as handle:
            handle.write(netlist)
        shutil.copyfile(args.chains, args.out_chains)
        print(f"scan_break: chain {args.cut} cut ahead of flop {len(members) // 2} ({flop}), its SI tied low")
        return 0

    # Swap two flops in the chain file
    first, second = (int(index) for index in args.swap.split(":"))
    line_a = chains[first][len(chains[first]) // 2]
    line_b = chains[second][len(chains[second]) // 2]
    lines[line_a], lines[line_b] = lines[line_b], lines[line_a]
    with open(args.out_chains, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shutil.copyfile(args.netlist, args.out_netlist)
    print(f"scan_break: swapped {lines[line_b].strip()} (chain {first}) with {lines[line_a].strip()} (chain {second})"
          " in the chain file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
