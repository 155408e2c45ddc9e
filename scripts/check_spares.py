"""Spare-cell reach check: every register of a routed DEF near a cluster that holds the whole spare mix"""

import argparse
import re
import sys
import time

NAME = "spares-reach"
SPARE_RE = re.compile(r"^spare_([A-Z0-9]+)_([A-Za-z0-9]+)_(\d+)$")
HOLD_NET_RE = re.compile(r"^spare_.*_hold_.*$")
REGISTER_PREFIXES = ("SDF", "DFF", "ICG")
HOLD_MASTER = "TIELOx1_ASAP7_75t_R"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_ARG_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER"}
SHOW = 20


class CheckError(Exception):
    pass


class Progress:
    def __init__(self):
        self.start = time.monotonic()

    def say(self, text):
        print("%s: [%5.1f s] %s" % (NAME, time.monotonic() - self.start, text), flush=True)


def parse_component(text):
    # Split one COMPONENTS statement into name, master and placement; None when it is not understood
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return None
    name, master = tokens[1], tokens[2]
    if name in ("+", ";", "-") or master in ("+", ";", "-"):
        return None
    place = None
    status = None
    i, end = 3, len(tokens) - 1
    while i < end:
        if tokens[i] != "+" or i + 1 >= end:
            return None
        key = tokens[i + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            args = tokens[i + 2:i + 7]
            if status or len(args) < 5 or i + 7 > end or args[0] != "(" or args[3] != ")" \
                    or args[4] not in ORIENTS:
                return None
            try:
                place = (int(args[1]), int(args[2]))
            except ValueError:
                return None
            status = key
            i += 7
        elif key == "UNPLACED":
            if status:
                return None
            status = key
            i += 2
        elif key in ONE_ARG_KEYS:
            if i + 3 > end or tokens[i + 2] in ("+", "-"):
                return None
            i += 3
        elif key == "HALO":
            j = i + 2 + (tokens[i + 2] == "SOFT" if i + 2 < end else 0)
            if j + 4 > end or not all(t.lstrip("-").isdigit() for t in tokens[j:j + 4]):
                return None
            i = j + 4
        elif key == "ROUTEHALO":
            if i + 5 > end:
                return None
            i += 5
        elif key == "PROPERTY":
            j = i + 2
            while j + 1 < end and tokens[j] not in ("+", "-"):
                j += 2
            if j == i + 2 or j > end:
                return None
            i = j
        else:
            return None
    return name, master, status or "UNPLACED", place


def parse_connections(tokens, start, net, conns):
    # Collect ( INST PIN ) pairs from start; return (index after them, whether the connection list ended)
    i = start
    while i < len(tokens):
        t = tokens[i]
        if t == "(":
            try:
                close = tokens.index(")", i + 1)
            except ValueError:
                raise ValueError("a connection spans lines")
            inner = tokens[i + 1:close]
            if len(inner) < 2:
                raise ValueError("empty connection")
            if inner[0] not in ("PIN", "MUSTJOIN", "*"):
                conns.append((net, inner[0], inner[1]))
            i = close + 1
        elif t in ("+", ";"):
            return i, True
        else:
            raise ValueError("unexpected token %r" % t)
    return i, False


def read_def(path, progress):
    # Read units, components and the connections of the nets that touch spare cells or are named spare_*
    units = None
    comps = {}
    comp_order = []
    comp_declared = None
    nets_declared = None
    net_count = 0
    conns = []
    spare_nets = set()
    section = None
    pending = []
    pending_line = 0
    net_state = "idle"
    net_name = None
    seen = set()
    try:
        source = open(path, encoding="latin-1")
    except OSError as err:
        raise CheckError("cannot read DEF %s: %s" % (path, err.strerror))
    with source:
        for number, line in enumerate(source, 1):
            if section == "nets":
                if net_state == "route":
                    if line.rstrip().endswith(";"):
                        net_state = "idle"
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                i = 0
                if net_state == "idle":
                    if tokens[0] == "END" and tokens[1:2] == ["NETS"]:
                        section = "after_nets"
                        seen.add("END NETS")
                        continue
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise CheckError("NETS line %d not understood: %s" % (number, line.strip()[:100]))
                    net_name = tokens[1]
                    net_count += 1
                    i = 2
                    net_state = "conn"
                    if net_name.startswith("spare_"):
                        spare_nets.add(net_name)
                found = []
                try:
                    i, ended = parse_connections(tokens, i, net_name, found)
                except ValueError as err:
                    raise CheckError("NETS line %d not understood (%s): %s" % (number, err, line.strip()[:100]))
                for item in found:
                    if net_name in spare_nets or item[1].startswith("spare_"):
                        conns.append(item)
                if ended:
                    net_state = "idle" if tokens[-1] == ";" else "route"
                continue
            if section == "components":
                stripped = line.strip()
                if not stripped:
                    continue
                if not pending and stripped.startswith("END COMPONENTS"):
                    section = None
                    seen.add("END COMPONENTS")
                    continue
                if not pending:
                    pending_line = number
                pending.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(pending)
                pending = []
                parsed = parse_component(text)
                if parsed is None:
                    raise CheckError("COMPONENTS line %d not understood: %s" % (pending_line, text[:100]))
                if parsed[0] in comps:
                    raise CheckError("component %s listed twice (line %d)" % (parsed[0], pending_line))
                comps[parsed[0]] = parsed
                comp_order.append(parsed[0])
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                try:
                    units = int(line.split()[3])
                except (IndexError, ValueError):
                    raise CheckError("UNITS line %d not understood: %s" % (number, line.strip()))
            elif line.startswith("COMPONENTS "):
                comp_declared = int(line.split()[1])
                section = "components"
                seen.add("COMPONENTS")
                progress.say("reading COMPONENTS (%d declared) from line %d" % (comp_declared, number))
            elif line.startswith("NETS "):
                nets_declared = int(line.split()[1])
                section = "nets"
                seen.add("NETS")
                progress.say("read %d components; reading NETS (%d declared) from line %d"
                             % (len(comps), nets_declared, number))
    if pending:
        raise CheckError("COMPONENTS statement from line %d has no end" % pending_line)
    for part in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
        if part not in seen:
            raise CheckError("DEF %s has no %s" % (path, part))
    if not units:
        raise CheckError("DEF %s has no UNITS DISTANCE MICRONS" % path)
    if len(comps) != comp_declared:
        raise CheckError("COMPONENTS declares %d, but %d are listed" % (comp_declared, len(comps)))
    if net_count != nets_declared:
        raise CheckError("NETS declares %d, but %d are listed" % (nets_declared, net_count))
    progress.say("read %d nets, %d of them named spare_*" % (net_count, len(spare_nets)))
    return units, comps, comp_order, conns, spare_nets


def read_mix(path):
    # Read MASTER COUNT lines of the mix
    mix = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as err:
        raise CheckError("cannot read mix %s: %s" % (path, err.strerror))
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        parts = text.split()
        if len(parts) != 2 or not parts[1].isdigit() or int(parts[1]) < 1:
            raise CheckError("mix %s line %d not understood: %s" % (path, number, line.strip()))
        if parts[0] in mix:
            raise CheckError("mix %s lists %s twice" % (path, parts[0]))
        mix[parts[0]] = int(parts[1])
    if not mix:
        raise CheckError("mix %s lists no cells" % path)
    return mix


def read_lefs(paths):
    # Read each macro's signal pins and their directions
    macros = {}
    for path in paths:
        try:
            with open(path, encoding="latin-1") as source:
                lines = source.read().splitlines()
        except OSError as err:
            raise CheckError("cannot read LEF %s: %s" % (path, err.strerror))
        macro = pin = None
        pins = {}
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro, pins = tokens[1], {}
            elif macro and tokens[0] == "PIN" and len(tokens) > 1:
                pin = tokens[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif macro and pin and tokens[0] == "DIRECTION" and len(tokens) > 1:
                pins[pin]["direction"] = tokens[1]
            elif macro and pin and tokens[0] == "USE" and len(tokens) > 1:
                pins[pin]["use"] = tokens[1]
            elif macro and tokens[0] == "END" and len(tokens) > 1:
                if tokens[1] == pin:
                    pin = None
                elif tokens[1] == macro:
                    macros.setdefault(macro, pins)
                    macro = pin = None
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--mix", required=True, help="spare mix of one cluster: MASTER COUNT lines")
    parser.add_argument("--reach", type=float, default=40.0, help="reach in um (default 40)")
    parser.add_argument("--tie-inputs", type=int, default=10, help="inputs one hold tie may drive (default 10)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions (repeatable)")
    parser.add_argument("--after-fix", action="store_true",
                        help="count spares in use as gone, and take a cluster with one unused spare of every kind "
                             "as holding the whole mix")
    args = parser.parse_args()

    # Run the check, then report every failure; a check that cannot run fails
    failures = []
    try:
        check(args, failures)
    except CheckError as err:
        failures.append(str(err))
    except Exception as err:
        failures.append("the check could not run: %s: %s" % (type(err).__name__, err))
    if failures:
        for text in failures:
            print("FAIL: %s" % text)
        print("%s: FAIL, %d problem%s in %s" % (NAME, len(failures), "" if len(failures) == 1 else "s",
                                                args.def_file))
        sys.exit(1)


def check(args, failures):
    progress = Progress()
    # Read the mix, the cell pins and the DEF
    mix = read_mix(args.mix)
    progress.say("mix: %d masters, %d cells per cluster" % (len(mix), sum(mix.values())))
    if not args.lef:
        raise CheckError("no --lef given, so the spare cells' inputs cannot be checked")
    macros = read_lefs(args.lef)
    progress.say("read %d macros from %d LEF files" % (len(macros), len(args.lef)))
    progress.say("reading %s" % args.def_file)
    units, comps, comp_order, conns, spare_nets = read_def(args.def_file, progress)

    # Group the spare cells by cluster
    clusters = {}
    spare_flops = 0
    for name in comp_order:
        _, master, status, place = comps[name]
        if not name.startswith("spare_"):
            continue
        match = SPARE_RE.match(name)
        if not match:
            failures.append("spare cell %s (%s) is not named spare_<CLUSTER>_<KIND>_<n>" % (name, master))
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind == "hold":
            if master != HOLD_MASTER:
                failures.append("hold tie %s is a %s, not a %s" % (name, master, HOLD_MASTER))
        elif kind != master.split("_")[0]:
            failures.append("spare cell %s is a %s, not a %s" % (name, master, kind))
        if place is None:
            failures.append("spare cell %s is %s" % (name, status))
            continue
        entry = clusters.setdefault(cluster, {"cells": [], "holds": [], "spares": [], "counts": {}})
        entry["cells"].append(place)
        if kind == "hold":
            entry["holds"].append(name)
        else:
            entry["spares"].append(name)
            entry["counts"][master] = entry["counts"].get(master, 0) + 1
            if master.startswith(REGISTER_PREFIXES):
                spare_flops += 1
    if not clusters:
        raise CheckError("no spare cells (spare_*) in %s" % args.def_file)

    # Find each hold tie's net from its output pin
    on_net = {}
    net_conns = {}
    for net, inst, pin in conns:
        key = (inst, pin)
        if key in on_net and on_net[key] != net:
            failures.append("pin %s/%s is on two nets, %s and %s" % (inst, pin, on_net[key], net))
        on_net[key] = net
        net_conns.setdefault(net, []).append(key)
    ties = {}
    for cluster, entry in clusters.items():
        for tie in entry["holds"]:
            ties[tie] = cluster
    tie_net = {}
    tie_problems = []
    for tie in sorted(ties):
        outputs = [p for p, d in macros.get(comps[tie][1], {}).items() if d["direction"] == "OUTPUT"]
        nets = sorted({on_net[(tie, p)] for p in outputs if (tie, p) in on_net})
        if not outputs:
            tie_problems.append("%s: no LEF output pin for %s" % (tie, comps[tie][1]))
        elif len(nets) != 1:
            tie_problems.append("%s drives %s" % (tie, " and ".join(nets) or "no net"))
        elif not HOLD_NET_RE.match(nets[0]):
            tie_problems.append("%s drives %s, which is not named spare_*_hold_*" % (tie, nets[0]))
            tie_net[tie] = nets[0]
        else:
            tie_net[tie] = nets[0]
    net_tie = {}
    for tie, net in tie_net.items():
        if net in net_tie:
            tie_problems.append("%s and %s drive the same net %s" % (net_tie[net], tie, net))
        net_tie[net] = tie
    for net in sorted(spare_nets):
        if HOLD_NET_RE.match(net) and net not in net_tie:
            tie_problems.append("hold net %s is driven by no hold tie" % net)
    renamed = sorted(tie for tie, net in tie_net.items() if net != tie)

    # Check the load of each hold net
    tie_most = 0
    for tie in sorted(tie_net):
        cluster, net = ties[tie], tie_net[tie]
        loads = [(inst, pin) for inst, pin in net_conns.get(net, []) if inst != tie]
        tie_most = max(tie_most, len(loads))
        if len(loads) > args.tie_inputs:
            tie_problems.append("%s drives %d inputs on %s, more than %d" % (tie, len(loads), net, args.tie_inputs))
        for inst, pin in loads:
            if inst not in comps or not inst.startswith("spare_%s_" % cluster) or inst in ties:
                tie_problems.append("%s reaches %s/%s, which is not a spare cell of cluster %s"
                                    % (net, inst, pin, cluster))
    if tie_problems:
        failures.append("%d hold-tie problems, first %d: %s" % (len(tie_problems), min(SHOW, len(tie_problems)),
                                                                "; ".join(tie_problems[:SHOW])))

    # Check that every spare input is on a hold net of its cluster and every spare output is open
    input_count = 0
    input_problems = []
    output_problems = []
    used = {}
    for cluster in sorted(clusters):
        for inst in clusters[cluster]["spares"]:
            master = comps[inst][1]
            if master not in macros:
                failures.append("no LEF macro for %s (spare cell %s), so its inputs cannot be checked"
                                % (master, inst))
                continue
            # A spare that drives a net or reads a net other than a hold net of its cluster is in use
            pins = sorted((pin, info, on_net.get((inst, pin))) for pin, info in macros[master].items()
                          if info["use"] not in ("POWER", "GROUND"))
            in_use = any((info["direction"] == "OUTPUT" and net is not None)
                         or (info["direction"] == "INPUT" and net is not None
                             and not (net in net_tie and ties[net_tie[net]] == cluster))
                         for pin, info, net in pins)
            if args.after_fix and in_use:
                used[inst] = sorted("%s=%s" % (pin, net) for pin, info, net in pins if net is not None
                                    and not (net in net_tie and ties[net_tie[net]] == cluster))
            for pin, info, net in pins:
                if info["direction"] == "INPUT":
                    input_count += 1
                    if net is None:
                        input_problems.append("%s/%s is unconnected" % (inst, pin))
                    elif not (net in net_tie and ties[net_tie[net]] == cluster) and inst not in used:
                        input_problems.append("%s/%s is on net %s, not a hold net of cluster %s"
                                              % (inst, pin, net, cluster))
                elif info["direction"] == "OUTPUT" and net is not None and inst not in used:
                    output_problems.append("%s/%s is on net %s" % (inst, pin, net))
    if input_problems:
        failures.append("%d spare inputs not held by a hold tie of their cluster, first %d: %s"
                        % (len(input_problems), min(SHOW, len(input_problems)),
                           "; ".join(input_problems[:SHOW])))
    if output_problems:
        failures.append("%d spare outputs connected, which are to be left open, first %d: %s"
                        % (len(output_problems), min(SHOW, len(output_problems)),
                           "; ".join(output_problems[:SHOW])))
    progress.say("checked %d hold ties and %d spare inputs" % (len(ties), input_count))

    # Count the spares in use as gone
    if args.after_fix:
        for cluster, entry in clusters.items():
            for inst in entry["spares"]:
                if inst in used:
                    master = comps[inst][1]
                    entry["counts"][master] -= 1
        progress.say("%d spares in use, counted as gone" % len(used))
        for inst in sorted(used):
            print("  %-28s %-22s %s" % (inst, comps[inst][1], " ".join(used[inst])))

    # Judge each cluster full or incomplete and find its centre
    full = []
    counted = []
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        cells = entry["cells"]
        entry["centre"] = (sum(p[0] for p in cells) / len(cells) / units,
                           sum(p[1] for p in cells) / len(cells) / units)
        entry["missing"] = ["%s %d/%d" % (m, entry["counts"].get(m, 0), n)
                            for m, n in mix.items() if entry["counts"].get(m, 0) < n]
        entry["extra"] = sorted(m for m in entry["counts"] if m not in mix)
        if args.after_fix:
            # After a fix, a cluster holds the whole mix while one unused spare of every kind is left
            entry["lacking"] = [m for m in mix if entry["counts"].get(m, 0) < 1]
            if entry["lacking"]:
                failures.append("cluster %s has no unused %s left" % (cluster, ", ".join(entry["lacking"])))
            else:
                full.append(cluster)
            if not entry["missing"]:
                counted.append(cluster)
        elif entry["missing"]:
            failures.append("cluster %s is incomplete, it lacks %s" % (cluster, ", ".join(entry["missing"])))
        else:
            full.append(cluster)
    progress.say("%d clusters, %d full, %d spare cells and %d hold ties"
                 % (len(clusters), len(full), sum(len(e["spares"]) for e in clusters.values()),
                    sum(len(e["holds"]) for e in clusters.values())))

    # Find each register's nearest full cluster
    registers = [name for name in comp_order
                 if comps[name][1].startswith(REGISTER_PREFIXES) and not name.startswith("spare_")]
    if not registers:
        raise CheckError("no registers (SDF*, DFF*, ICG* cells other than spares) in %s" % args.def_file)
    served = {cluster: 0 for cluster in clusters}
    far = []
    worst = (-1.0, None, None)
    if not full:
        failures.append("no cluster holds the whole mix, so no register has a full cluster within reach")
    else:
        centres = [(cluster, clusters[cluster]["centre"]) for cluster in full]
        for name in registers:
            place = comps[name][3]
            if place is None:
                failures.append("register %s is %s, so its distance is unknown" % (name, comps[name][2]))
                continue
            x, y = place[0] / units, place[1] / units
            best, best_cluster = None, None
            for cluster, (cx, cy) in centres:
                distance = abs(x - cx) + abs(y - cy)
                if best is None or distance < best:
                    best, best_cluster = distance, cluster
            served[best_cluster] += 1
            if best > worst[0]:
                worst = (best, name, best_cluster)
            if best > args.reach + 1e-9:
                far.append((best, name, best_cluster))
    progress.say("measured %d registers (spare flops excluded: %d) against %d full clusters"
                 % (len(registers), spare_flops, len(full)))

    # After a fix, also count the registers that no cluster with the mix's full counts reaches
    short = []
    if args.after_fix:
        centres = [clusters[cluster]["centre"] for cluster in counted]
        for name in registers:
            place = comps[name][3]
            if place is None:
                continue
            x, y = place[0] / units, place[1] / units
            if not centres or min(abs(x - cx) + abs(y - cy) for cx, cy in centres) > args.reach + 1e-9:
                short.append(name)


    # Report the clusters
    print("%s: clusters (centre is the mean origin of all cells, distances Manhattan in um):" % NAME)
    print("  %-6s %9s %9s %6s %6s %9s  %s" % ("name", "x um", "y um", "cells", "ties", "nearest", "mix"))
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        state = "full" if not entry["missing"] else "incomplete, lacks " + ", ".join(entry["missing"])
        if args.after_fix and entry["missing"] and not entry["lacking"]:
            state = "whole mix, below its counts: " + ", ".join(entry["missing"])
        if entry["extra"]:
            state += " (also holds %s)" % ", ".join(entry["extra"])
        print("  %-6s %9.3f %9.3f %6d %6d %9d  %s"
              % (cluster, entry["centre"][0], entry["centre"][1], len(entry["cells"]),
                 len(entry["holds"]), served[cluster], state))
    print("%s: 'nearest' counts the registers for which the cluster is the nearest full cluster" % NAME)

    # Report the reach and the ties
    print("%s: %d registers, reach %.1f um, %d full clusters of %d"
          % (NAME, len(registers), args.reach, len(full), len(clusters)))
    if worst[1]:
        print("%s: worst distance %.3f um, register %s (%s) to cluster %s"
              % (NAME, worst[0], worst[1], comps[worst[1]][1], worst[2]))
    if far:
        far.sort(reverse=True)
        failures.append("%d registers are farther than %.1f um from every full cluster" % (len(far), args.reach))
        print("%s: registers out of reach, first %d of %d, farthest first:" % (NAME, min(SHOW, len(far)), len(far)))
        for distance, name, cluster in far[:SHOW]:
            print("  %-60s %-22s %8.3f um to %s" % (name, comps[name][1], distance, cluster))
    print("%s: %d hold ties, at most %d inputs on one (limit %d); %d spare inputs, %d not held"
          % (NAME, len(ties), tie_most, args.tie_inputs, input_count, len(input_problems)))
    if renamed:
        print("%s: note: %d hold ties drive a net of another name than their own, such as %s on %s"
              % (NAME, len(renamed), renamed[0], tie_net[renamed[0]]))
    if args.after_fix:
        print("%s: %d registers have no cluster with the mix's full counts within %.1f um"
              % (NAME, len(short), args.reach))
        for name in short[:SHOW]:
            print("  %s" % name)
    if not failures:
        print("%s: PASS, %d registers within %.1f um of a full cluster (worst %.3f um), %d clusters of %d cells, "
              "every spare input held, ties within %d inputs"
              % (NAME, len(registers), args.reach, worst[0], len(clusters), sum(mix.values()), args.tie_inputs))


if __name__ == "__main__":
    main()
