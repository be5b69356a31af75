#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_arcs.py  Late and early timing models from the block's port timing
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
CAPACITANCE = re.compile(r'^(\s*capacitance\s*:\s*)([-\d.eE+]+)(\s*;.*)$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(')
INDEX = re.compile(r'index_1\s*\(\s*"([^"]*)"')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*)(\w+)(\s*\).*)$')
INFINITE = 1e29

# The chip's driver is timed into the input pin's lumped capacitance, which
# holds the block's port wire, and so arrives later than into the extracted
# wire. On run 12's block that made the input hold arcs optimistic by up to
# 7.7 ps at SS, 7.1 ps at TT and 5.4 ps at FF (specification, section 9.8).
# A pin capacitance of the gates alone went the other way, by up to 15.8 ps.
INPUT_HOLD_MARGIN = 8.0


def number(text):
    try:
        value = float(text)
    except ValueError:
        return float('inf')
    return value if abs(value) < INFINITE else float('inf')


def read_ports(path):
    """{port: (direction, period, load, slacks)}, slacks max rise, max fall, min rise, min fall"""
    periods = {}
    ports = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'period':
            periods[fields[1]] = float(fields[2])
        elif fields[0] == 'port':
            name, direction, clock, load = fields[1:5]
            ports[name] = (direction, periods[clock], float(load), [number(value) for value in fields[5:9]])
    return ports


def at_load(index, values, load):
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def target(port, timing_type, table, side):
    """The arc's value from the port's slacks, or None where no path exists.

    Setup is the period less the setup slack, hold the negated hold slack, the
    late clock-to-output the period less the setup slack and the early one the
    hold slack."""
    direction, period, load, slacks = port
    rise = table in ('rise_constraint', 'cell_rise')
    setup_slack, hold_slack = (slacks[0], slacks[2]) if rise else (slacks[1], slacks[3])
    if timing_type == 'setup_rising':
        return period - setup_slack
    if timing_type == 'hold_rising':
        return -hold_slack + INPUT_HOLD_MARGIN
    if timing_type == 'rising_edge':
        return period - setup_slack if side == 'late' else hold_slack
    return None


def rewrite(lines, ports, side, changes):
    out = []
    pin = timing_type = table = None
    index = []
    for line in lines:
        library = LIBRARY.match(line)
        if library:
            line = f'{library.group(1)}{library.group(2)}_{side}{library.group(3)}\n'
        match = PIN.match(line)
        if match:
            pin, timing_type, table = match.group(1), None, None
        # An output's arcs hold its own wire at the chip's load, so the pin's
        # capacitance, which the chip would add to its net, is set to zero.
        match = CAPACITANCE.match(line)
        if match and pin in ports and ports[pin][0] == 'output':
            line = f'{match.group(1)}0.0000{match.group(3)}\n'
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match:
            table, index = match.group(1), []
        match = INDEX.search(line)
        if match and table:
            index = [float(value) for value in match.group(1).split(',')]
        match = VALUES.match(line)
        if match and table and pin in ports:
            value = target(ports[pin], timing_type, table, side)
            if value is not None and abs(value) != float('inf'):
                old = [float(number) for number in match.group(2).split(',')]
                if index and len(old) == len(index):
                    shift = value - at_load(index, old, ports[pin][2])
                else:
                    shift = value - old[0]
                new = [number + shift for number in old]
                changes.append((pin, timing_type, table, shift))
                line = f'{match.group(1)}{",".join(f"{number:.5f}" for number in new)}{match.group(3)}\n'
            table = None
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description='Write the late and early models from write_timing_model\'s '
                                     'raw model and the port slacks that views.tcl measures.')
    parser.add_argument('raw')
    parser.add_argument('ports')
    parser.add_argument('late')
    parser.add_argument('early')
    args = parser.parse_args()

    lines = open(args.raw).readlines()
    ports = read_ports(args.ports)
    for side, path in (('late', args.late), ('early', args.early)):
        changes = []
        text = rewrite(lines, ports, side, changes)
        rewritten = {change[0] for change in changes}
        if not rewritten:
            sys.exit(f'model_arcs.py: no arc of {args.raw} matches a port of {args.ports}')
        with open(path, 'w') as out:
            out.write('/* Generated by make views (flow/views.tcl, scripts/views/model_arcs.py) from the final '
                      f'database, not edited by hand. {side.capitalize()} model: read it with '
                      f'read_liberty -{"max" if side == "late" else "min"}. */\n')
            out.writelines(text)
        worst = max(changes, key=lambda change: abs(change[3]))
        # Unread inputs have no arc, and the in-context check fails any port
        # that the netlist times and the model does not.
        unread = sorted(set(ports) - rewritten)
        print(f'{path}: {len(changes)} tables from {len(rewritten)} ports, '
              f'largest change {worst[3]:+.1f} ps ({worst[0]} {worst[1]} {worst[2]}); '
              f'ports without an arc: {" ".join(unread) if unread else "none"}')


if __name__ == '__main__':
    main()
