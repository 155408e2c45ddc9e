#!/usr/bin/env python3
"""Power of a sign-off run by threshold voltage"""
import argparse
import re
import sys

FLAVOURS = (('SLVT', '_SL'), ('LVT', '_L'), ('RVT', '_R'))
NO_FUNCTION = ('TAPCELL', 'FILLER', 'DECAP')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('instances', help="sign-off's power/instances.tsv")
    args = parser.parse_args()

    rows = {}
    with open(args.instances) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('power_by_vt: unexpected columns in %s: %s' % (args.instances, ' '.join(header)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('power_by_vt: %s line %d has %d fields' % (args.instances, number, len(fields)))
            cell = fields[1]
            if cell.startswith('fakeram'):
                group = 'SRAM'
            else:
                match = re.search(r'_ASAP7_75t_(SL|L|R)$', cell)
                if not match:
                    sys.exit('power_by_vt: no flavour in cell %s (line %d)' % (cell, number))
                group = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)]
                if cell.startswith(NO_FUNCTION):
                    group += ' taps and fill'
            counts = rows.setdefault(group, [0, 0.0, 0.0])
            counts[0] += 1
            counts[1] += float(fields[4])
            counts[2] += float(fields[5])

    print('%-20s %9s %14s %12s' % ('flavour', 'cells', 'leakage_uW', 'total_mW'))
    for group in sorted(rows):
        count, leakage, total = rows[group]
        print('%-20s %9d %14.2f %12.3f' % (group, count, leakage * 1e6, total * 1e3))
    leakage = sum(value[1] for group, value in rows.items() if group != 'SRAM')
    total = sum(value[2] for group, value in rows.items() if group != 'SRAM')
    print('%-20s %9d %14.2f %12.3f' % ('standard cells', sum(value[0] for group, value in rows.items()
                                                             if group != 'SRAM'), leakage * 1e6, total * 1e3))


if __name__ == '__main__':
    main()
