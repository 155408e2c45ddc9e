#!/usr/bin/env python3
"""Scan shift simulation of a scan-inserted netlist through every chain."""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) edge (\S+) length (\d+) scan_in (\S+) scan_out (\S+)$")
FLOP = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index, clock, edge, length, scan_in, scan_out = match.groups()
                chains.append({"index": int(index), "clock": clock, "edge": edge, "length": int(length),
                               "scan_in": scan_in, "scan_out": scan_out, "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit(f"scan_shift: {path}:{number}: cannot read '{line}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain definitions written by the layout flow")
    parser.add_argument("--netlist", required=True, help="scan-inserted netlist")
    parser.add_argument("--work", required=True, help="folder for the copies, the tables and the log")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is appended")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--instance", default="dut", help="the design's instance in the testbench")
    parser.add_argument("--unchained", action="append", default=[],
                        help="name pattern of flops that stay out of the chains, such as unused spare flops")
    args = parser.parse_args()

    # Work on copies of the chain file and the netlist
    os.makedirs(args.work, exist_ok=True)
    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            print(f"scan_shift: {path} is missing")
            print("SCAN SHIFT FAIL")
            return 1
    chain_copy = os.path.join(args.work, "scan_chains.txt")
    netlist_copy = os.path.join(args.work, "netlist.v")
    shutil.copyfile(args.chains, chain_copy)
    shutil.copyfile(args.netlist, netlist_copy)
    args.chains = chain_copy
    args.netlist = netlist_copy
    tables = os.path.join(args.work, "scan_chains.svh")

    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        flops = {name.lstrip("\\"): cell for cell, name in FLOP.findall(handle.read())}
    scan_flops = {name for name, cell in flops.items() if cell.startswith("SDF")}
    print(f"scan_shift: {len(chains)} chains in {args.chains}, {len(scan_flops)} scan flops in {args.netlist}")

    # Hold the chain file to itself and to the netlist
    problems = []
    seen = {}
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            problems.append(f"chain {chain['index']} is listed in place {position}")
        if chain["scan_in"] != f"scan_in[{position}]" or chain["scan_out"] != f"scan_out[{position}]":
            problems.append(f"chain {position} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["edge"] != "rise" or chain["clock"] not in ("core_clk", "cfg_clk"):
            problems.append(f"chain {position} is clocked on the {chain['edge']} edge of {chain['clock']}")
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {position} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop in seen:
                problems.append(f"{flop} stands in chains {seen[flop]} and {position}")
            seen[flop] = position
            if flop not in scan_flops:
                problems.append(f"{flop} of chain {position} is no scan flop of the netlist")
    unchained = 0
    for flop in sorted(set(flops) - set(seen)):
        if any(fnmatch.fnmatchcase(flop, pattern) for pattern in args.unchained):
            unchained += 1
        else:
            problems.append(f"flop {flop} ({flops[flop]}) is in no chain")
    if args.unchained:
        print(f"scan_shift: {unchained} flops matching {' '.join(args.unchained)} left out of the chains")
    if problems:
        for problem in problems[:20]:
            print(f"scan_shift: {problem}")
        print(f"scan_shift: {len(problems)} problems in the chain definitions")
        print("SCAN SHIFT FAIL")
        return 1

    # Write the chain tables and each chain's flop outputs, bit p holding flop p from scan_in
    longest = max(chain["length"] for chain in chains)
    with open(tables, "w") as out:
        out.write(f"// Scan chain tables, written by scan_shift.py from {args.chains}\n\n")
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LONGEST = {longest};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                  + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        out.write("localparam bit CHAIN_ON_CFG [CHAIN_COUNT] = '{"
                  + ", ".join("1" if chain["clock"] == "cfg_clk" else "0" for chain in chains) + "};\n\n")
        out.write("wire [CHAIN_LONGEST-1:0] chain_state [CHAIN_COUNT];\n")
        out.write("string flop_name [CHAIN_COUNT][];\n\n")
        for chain in chains:
            index = chain["index"]
            bits = [f"{args.instance}.\\{flop} .QN" for flop in reversed(chain["flops"])]
            fill = longest - chain["length"]
            if fill:
                bits.insert(0, f"{fill}'b0")
            out.write(f"assign chain_state[{index}] = {{\n  " + ",\n  ".join(bits) + "\n};\n\n")
        out.write("initial begin\n")
        for chain in chains:
            names = ", ".join('"' + flop + '"' for flop in chain["flops"])
            out.write(f"  flop_name[{chain['index']}] = '{{{names}}};\n")
        out.write("end\n")
    print(f"scan_shift: chains of {min(chain['length'] for chain in chains)} to {longest} flops, tables in {tables}")

    # Simulate, passing on the testbench's progress and keeping its verdict for the last line
    file_list = os.path.join(args.work, "sources.f")
    with open(file_list, "w") as out:
        out.write(f"+incdir+{args.work}\n")
        out.write("\n".join(args.models + [args.netlist, args.bench]) + "\n")
    command = shlex.split(args.simulator) + ["-f", file_list]
    log_path = os.path.join(args.work, "simulation.log")
    print(f"scan_shift: simulating, log in {log_path}", flush=True)
    start = time.monotonic()
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("SCAN SHIFT "):
                verdict = line.split()[2]
            elif line.startswith("scan:") or "error" in line.lower():
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    seconds = time.monotonic() - start

    flop_count = sum(chain["length"] for chain in chains)
    if timed_out:
        print(f"SCAN SHIFT FAIL (no verdict within {args.timeout} s)")
        return 1
    if status != 0 or verdict != "PASS":
        print(f"SCAN SHIFT FAIL (simulator exit {status}, testbench verdict {verdict or 'none'}, {seconds:.1f} s)")
        return 1
    print(f"SCAN SHIFT PASS ({len(chains)} chains, {flop_count} flops, {seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
