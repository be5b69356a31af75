#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# context_compare.py  Model against netlist slack, port by port
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

GROUPS = [('network', 'link_'), ('local', 'local_'), ('sideband', 'phy_'), ('APB', 'apb_')]
FIGURES = {('input', 0): 'input setup', ('input', 1): 'input hold',
           ('output', 0): 'output late', ('output', 1): 'output early'}
INFINITE = 1e29

# Model less netlist slack, ps: no port may be more optimistic than the first
# bound or more pessimistic than the second, at any corner.
TOLERANCE = {'slow': (2.0, -10.0), 'typical': (2.0, -10.0), 'fast': (2.0, -10.0)}


def group_of(port):
    return next((name for name, prefix in GROUPS if port.startswith(prefix)), None)


def read_slacks(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == 'port':
            ports[fields[1]] = (fields[2], [float(value) for value in fields[3:5]])
    return ports


def main():
    parser = argparse.ArgumentParser(description='Compare the port slacks of the models and the netlist in the parent.')
    parser.add_argument('pairs', nargs='+', metavar='CORNER:NETLIST:MODEL',
                        help='corner and the two slack files that in_context.tcl wrote for it')
    args = parser.parse_args()

    failures = 0
    worst = collections.defaultdict(dict)
    for pair in args.pairs:
        corner, netlist_path, model_path = pair.split(':')
        optimistic, pessimistic = TOLERANCE[corner]
        netlist = read_slacks(netlist_path)
        model = read_slacks(model_path)
        for port, (direction, netlist_slacks) in sorted(netlist.items()):
            group = group_of(port)
            if group is None:
                continue
            model_slacks = model[port][1] if port in model else [float('inf')] * 2
            for side in (0, 1):
                figure = FIGURES[(direction, side)]
                netlist_slack, model_slack = netlist_slacks[side], model_slacks[side]
                if abs(netlist_slack) >= INFINITE and abs(model_slack) >= INFINITE:
                    continue
                if abs(netlist_slack) >= INFINITE or abs(model_slack) >= INFINITE:
                    print(f'FAIL {corner} {port} {figure}: netlist {netlist_slack:g} ps, model {model_slack:g} ps')
                    failures += 1
                    continue
                difference = model_slack - netlist_slack
                key = (group, figure)
                low, high = worst[key].get(corner, ((float('inf'), ''), (float('-inf'), '')))
                worst[key][corner] = (min(low, (difference, port)), max(high, (difference, port)))
                if difference > optimistic or difference < pessimistic:
                    failures += 1

    corners = [pair.split(':')[0] for pair in args.pairs]
    print('Slack of the model less slack of the netlist in the parent, ps (most pessimistic .. most optimistic port)')
    print(f'{"group":9s} {"figure":13s}' + ''.join(f' {corner:>17s}' for corner in corners))
    for group, _ in GROUPS:
        for figure in FIGURES.values():
            if (group, figure) not in worst:
                continue
            cells = []
            for corner in corners:
                low, high = worst[(group, figure)].get(corner, ((float('nan'), ''), (float('nan'), '')))
                cells.append(f'{low[0]:+7.1f} .. {high[0]:+6.1f}')
            print(f'{group:9s} {figure:13s}' + ''.join(f' {cell:>17s}' for cell in cells))
    for corner in corners:
        for key, by_corner in sorted(worst.items()):
            if corner not in by_corner:
                continue
            (low, low_port), (high, high_port) = by_corner[corner]
            optimistic, pessimistic = TOLERANCE[corner]
            if high > optimistic:
                print(f'FAIL {corner} {key[0]} {key[1]}: {high_port} optimistic by {high:.1f} ps (bound {optimistic:.0f})')
            if low < pessimistic:
                print(f'FAIL {corner} {key[0]} {key[1]}: {low_port} pessimistic by {-low:.1f} ps (bound {-pessimistic:.0f})')
    print(f'{failures} port figures outside the tolerance' if failures else 'every port within the tolerance')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
