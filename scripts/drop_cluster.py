"""Write a copy of a DEF without one spare-cell cluster, or without one kind of spare cell of that cluster"""

import argparse
import re
import sys


def trim_net(statement, dropped, conn_re):
    # Remove the dropped cells' ( INST PIN ) pairs from the connection lines of one net statement
    kept = []
    removed = remaining = 0
    in_conns = True
    for line in statement:
        if in_conns:
            head, plus, tail = line.partition("+")
            pairs = conn_re.findall(head)
            removed += sum(1 for inst, _ in pairs if inst in dropped)
            remaining += sum(1 for inst, _ in pairs if inst not in dropped)
            head = conn_re.sub(lambda match: "" if match.group(1) in dropped else match.group(0), head)
            if plus or line.rstrip().endswith(";"):
                in_conns = False
            text = re.sub(r" {2,}", " ", (head + plus + tail).strip())
            if not text:
                continue
            line = line[:len(line) - len(line.lstrip())] + text
        kept.append(line)
    return kept, removed, remaining


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF to copy")
    parser.add_argument("cluster", help="cluster name, such as C3")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--kind", help="drop only spare_<CLUSTER>_<KIND>_<n>, such as FAx1")
    args = parser.parse_args()
    kind = re.escape(args.kind) if args.kind else r"[A-Za-z0-9]+"
    dropped_re = re.compile(r"^spare_%s_%s_\d+$" % (re.escape(args.cluster), kind))
    conn_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    # Read the DEF
    try:
        with open(args.def_file, encoding="latin-1") as source:
            lines = source.read().split("\n")
    except OSError as err:
        sys.exit("drop_cluster: cannot read %s: %s" % (args.def_file, err.strerror))

    # Drop the cluster's components, one statement a line
    out = []
    dropped = set()
    comp_header = net_header = None
    section = None
    for line in lines:
        if section is None and line.startswith("COMPONENTS "):
            section, comp_header = "components", len(out)
        elif section == "components" and line.startswith("END COMPONENTS"):
            section = None
        elif section == "components" and line.strip().startswith("- "):
            if not line.rstrip().endswith(";"):
                sys.exit("drop_cluster: component statement spans lines: " + line.strip())
            name = line.split()[1]
            if dropped_re.match(name):
                dropped.add(name)
                continue
        out.append(line)
    if comp_header is None or not dropped:
        sys.exit("drop_cluster: no component matches %s in %s" % (dropped_re.pattern, args.def_file))
    comp_count = int(out[comp_header].split()[1])
    out[comp_header] = "COMPONENTS %d ;" % (comp_count - len(dropped))

    # Drop the nets that only the dropped cells touch, and the dropped cells' connections from the others
    lines, out = out, []
    statement = []
    dropped_nets = 0
    net_header = None
    for line in lines:
        if section is None and line.startswith("NETS "):
            section, net_header = "nets", len(out)
        elif section == "nets" and not statement and line.startswith("END NETS"):
            section = None
        elif section == "nets" and (statement or line.strip().startswith("- ")):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            kept, removed, remaining = trim_net(statement, dropped, conn_re)
            statement = []
            if removed and not remaining:
                dropped_nets += 1
                continue
            out.extend(kept)
            continue
        out.append(line)
    if net_header is None:
        sys.exit("drop_cluster: no NETS in %s" % args.def_file)
    net_count = int(out[net_header].split()[1])
    out[net_header] = "NETS %d ;" % (net_count - dropped_nets)

    # Write the copy
    with open(args.out, "w", encoding="latin-1") as target:
        target.write("\n".join(out))
    print("drop_cluster: %s without %d components of cluster %s%s and %d of its nets, written to %s"
          % (args.def_file, len(dropped), args.cluster, " (%s only)" % args.kind if args.kind else "",
             dropped_nets, args.out))


if __name__ == "__main__":
    main()
