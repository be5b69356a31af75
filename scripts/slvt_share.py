#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  SLVT share of standard-cell instances
# ----------------------------------------------------------------------------

import argparse
import sys

from cell_census import instances

PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')


def main():
    parser = argparse.ArgumentParser(description='Fail when SLVT cells exceed the cap.')
    parser.add_argument('design', help='netlist (.v), DEF or OpenROAD database (.odb)')
    parser.add_argument('--cap', type=float, default=25.0, help='largest share in percent')
    args = parser.parse_args()

    # Taps, fill and decap carry no logic and are left out of the count.
    cells = [master for _, master in instances(args.design)
             if '_ASAP7_75t_' in master and not master.startswith(PHYSICAL)]
    if not cells:
        sys.exit(f'slvt_share: no standard cell found in {args.design}')

    slvt = sum(1 for master in cells if master.endswith('_75t_SL'))
    share = 100.0 * slvt / len(cells)
    verdict = 'over' if share > args.cap else 'within'
    print(f'slvt_share: {slvt} of {len(cells)} instances SLVT, {share:.1f}% ({verdict} the {args.cap:g}% cap)')
    sys.exit(1 if share > args.cap else 0)


if __name__ == '__main__':
    main()
