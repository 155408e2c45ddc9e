#!/usr/bin/env python3
"""Port timing of two releases' views, by interface, from each one's flat timing"""
import argparse
import collections
import csv
import re
import sys


def read_flat(path):
    timing = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter='\t')
        if reader.fieldnames != ['port', 'clock', 'kind', 'edge', 'ps']:
            sys.exit('compare_ports: unexpected columns in %s' % path)
        for row in reader:
            timing[(row['port'], row['clock'], row['kind'], row['edge'])] = float(row['ps'])
    if not timing:
        sys.exit('compare_ports: no rows in %s' % path)
    return timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help="flat timing table of the earlier release's views")
    parser.add_argument('--new', required=True, help="flat timing table of the later release's views")
    args = parser.parse_args()

    old = read_flat(args.old)
    new = read_flat(args.new)
    if set(old) != set(new):
        sys.exit('compare_ports: the two tables time different ports or arcs (%d only in the old, %d only in the '
                 'new)' % (len(set(old) - set(new)), len(set(new) - set(old))))
    groups = collections.defaultdict(list)
    for key in old:
        interface = re.sub(r'^m_par\d', 'm_parN', re.sub(r'\[\d+\]$', '', key[0]))
        groups[(interface, key[2])].append((old[key], new[key]))
    print('%-18s %-6s %22s %22s %12s' % ('port', 'kind', 'earlier ps', 'later ps', 'change ps'))
    for (interface, kind), values in sorted(groups.items()):
        olds = [value[0] for value in values]
        news = [value[1] for value in values]
        changes = [value[1] - value[0] for value in values]
        print('%-18s %-6s %10.1f to %8.1f %10.1f to %8.1f %+6.0f %+6.0f' % (
            interface, kind, min(olds), max(olds), min(news), max(news), min(changes), max(changes)))


if __name__ == '__main__':
    main()
