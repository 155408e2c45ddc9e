#!/usr/bin/env python3
"""Flow timing against sign-off timing, endpoint by endpoint"""
import argparse
import sys


def read_ends(path):
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:5] != ['slack_ps', 'clocks', 'class', 'startpoint', 'endpoint']:
            sys.exit('correlate_timing: %s is not an endpoint list' % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit('correlate_timing: %s line %d has %d fields' % (path, number, len(fields)))
            ends[fields[4]] = (float(fields[0]), fields[2])
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', action='append', nargs=3, metavar=('NAME', 'FLOW', 'SIGNOFF'), required=True,
                        help='a mode, corner and check, with the endpoint lists of the flow and of sign-off')
    parser.add_argument('--worst', type=int, default=10, help='sign-off endpoints listed for each case')
    parser.add_argument('--below', type=float, required=True, help='the lists hold endpoints below this slack, ps')
    args = parser.parse_args()

    print('%-14s %7s %9s %9s %9s %9s' % ('case', 'ends', 'signoff', 'flow', 'min_diff', 'max_diff'))
    details = []
    for name, flow_path, signoff_path in args.case:
        flow = read_ends(flow_path)
        signoff = read_ends(signoff_path)
        if not signoff:
            print('%-14s %7d %9s' % (name, 0, 'none'))
            continue
        worst = sorted(signoff.items(), key=lambda item: item[1][0])[:args.worst]
        diffs = []
        for end, (slack, kind) in worst:
            flow_slack = flow.get(end, (None,))[0]
            if flow_slack is None:
                details.append('%-14s %-70s %9.1f %9s  %s' % (name, end[:70], slack, '>%g' % args.below, kind))
                continue
            diffs.append(flow_slack - slack)
            details.append('%-14s %-70s %9.1f %9.1f  %s' % (name, end[:70], slack, flow_slack, kind))
        flow_worst = min(value[0] for value in flow.values()) if flow else None
        print('%-14s %7d %9.1f %9s %9s %9s' % (
            name, len(worst), worst[0][1][0], '%.1f' % flow_worst if flow_worst is not None else 'none',
            '%.1f' % min(diffs) if diffs else '-', '%.1f' % max(diffs) if diffs else '-'))
    print()
    print('%-14s %-70s %9s %9s  %s' % ('case', 'endpoint', 'signoff', 'flow', 'class'))
    for line in details:
        print(line)


if __name__ == '__main__':
    main()
