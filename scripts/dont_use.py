#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dont_use.py  Approved-list don't-use set from the ASAP7 Liberty
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

CELL     = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
PIN      = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
STATE    = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
GATING   = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
FUNCTION = re.compile(r'^\s*function\s*:')
DRIVE    = re.compile(r'x(p\d+|\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_([A-Z]+)$')

MIN_DRIVE       = 1.0
MAX_GATE_INPUTS = 8


def open_liberty(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def read_cells(path):
    """Yield (name, input count, sequential, combinational) for each cell."""
    name = None
    depth = 0
    cell_depth = 0
    inputs = 0
    sequential = False
    has_function = False
    pin_open = False
    with open_liberty(path) as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match and name is None:
                name = match.group(1)
                cell_depth = depth
                inputs = 0
                sequential = False
                has_function = False
            elif name is not None:
                if PIN.match(line):
                    pin_open = True
                elif pin_open and DIRECTION.match(line):
                    if DIRECTION.match(line).group(1) == 'input':
                        inputs += 1
                    pin_open = False
                elif STATE.match(line) or GATING.match(line):
                    sequential = True
                elif FUNCTION.match(line):
                    has_function = True
            depth += line.count('{') - line.count('}')
            if name is not None and depth <= cell_depth:
                yield name, inputs, sequential, has_function and not sequential
                name = None


def drive_and_flavour(name):
    match = DRIVE.search(name)
    if not match:
        return None, None
    text = match.group(1)
    drive = float('0.' + text[1:]) if text.startswith('p') else float(text.replace('p', '.'))
    return drive, match.group(2)


def derive(lib_dir):
    banned = {}
    # Cell names are the same at every corner, so the slow corner serves.
    files = sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_SS_*.lib*')))
    if not files:
        sys.exit(f'dont_use: no ASAP7 Liberty under {lib_dir}')
    for path in files:
        for name, inputs, sequential, combinational in read_cells(path):
            if name in banned:
                continue
            drive, flavour = drive_and_flavour(name)
            if combinational and drive is not None and drive < MIN_DRIVE:
                banned[name] = f'drive x{drive:g}'
            elif combinational and inputs > MAX_GATE_INPUTS:
                banned[name] = f'{inputs} inputs'
            elif sequential and flavour == 'SL':
                banned[name] = 'SLVT sequential'
    return banned


def main():
    parser = argparse.ArgumentParser(description='Write the approved-list don\'t-use set.')
    parser.add_argument('--lib-dir', default=os.path.join(
        os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--reasons', action='store_true', help='add the reason beside each name')
    args = parser.parse_args()

    banned = derive(args.lib_dir)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as out:
        for name in sorted(banned):
            out.write(f'{name}\t{banned[name]}\n' if args.reasons else f'{name}\n')
    print(f'dont_use: {len(banned)} cells written to {args.out}')


if __name__ == '__main__':
    main()
