#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_dont_use.py  No don't-use instance in a netlist or layout
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

from cell_census import instances, read_list


def main():
    parser = argparse.ArgumentParser(description='Fail on any instance of a don\'t-use cell.')
    parser.add_argument('design', help='netlist (.v), DEF or OpenROAD database (.odb)')
    parser.add_argument('--list', required=True, help='don\'t-use list written by dont_use.py')
    args = parser.parse_args()

    banned = read_list(args.list)
    found = instances(args.design)
    if not found:
        sys.exit(f'check_dont_use: no instance found in {args.design}')

    offenders = [(name, master) for name, master in found if master in banned]
    by_master = collections.Counter(master for _, master in offenders)
    for name, master in offenders[:200]:
        print(f'  {master:32s} {name}')
    for master, count in sorted(by_master.items()):
        print(f'dont_use: {count:6d} x {master}')
    print(f'check_dont_use: {len(offenders)} don\'t-use instances of {len(found)} in {args.design}')
    sys.exit(1 if offenders else 0)


if __name__ == '__main__':
    main()
