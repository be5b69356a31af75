# ----------------------------------------------------------------------------
# cell_census.py  Instance and master list of a netlist or layout
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign',
            'supply0', 'supply1', 'tri', 'parameter', 'localparam', 'defparam', 'always'}
VERILOG_INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(')
DEF_COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')

ODB_DUMP = '''
read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
    puts "CENSUS [[$inst getMaster] getName] [$inst getName]"
}}
'''


def from_verilog(path):
    found = []
    with open(path, errors='replace') as text:
        for line in text:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found.append((match.group(2), match.group(1)))
    return found


def from_def(path):
    found = []
    inside = False
    with open(path, errors='replace') as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    found.append((match.group(1), match.group(2)))
    return found


def from_odb(path):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write(ODB_DUMP.format(path=os.path.abspath(path)))
    try:
        result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', script.name],
                                capture_output=True, text=True, check=False)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f'cell_census: openroad could not read {path}\n{result.stderr}')
    found = []
    for line in result.stdout.splitlines():
        if line.startswith('CENSUS '):
            _, master, name = line.split(' ', 2)
            found.append((name, master))
    return found


def instances(path):
    """Return (instance, master) pairs of a .v, .def or .odb file."""
    if path.endswith('.odb'):
        return from_odb(path)
    if path.endswith('.def'):
        return from_def(path)
    return from_verilog(path)


def read_list(path):
    with open(path) as text:
        return {line.split()[0] for line in text if line.strip() and not line.startswith('#')}


# ---------------------------------------------------------------- kinds
# Clock-tree, hold and repair cells are told apart by the names that the tree
# builder, the macro and port taps and the resizer give them. Spare cells,
# their flops and tie cells included, keep the spare_ names of their stage.
KIND_RULES = [
    ('physical', lambda name, master: master.startswith(('TAPCELL', 'FILLER', 'DECAP'))),
    ('macro', lambda name, master: master.startswith('fake')),
    ('spare', lambda name, master: name.lstrip('\\').startswith('spare_')),
    ('clock gate', lambda name, master: master.startswith('ICG')),
    ('flop', lambda name, master: master.startswith(('SDF', 'DFF', 'ASYNC'))),
    ('clock', lambda name, master: name.startswith(('clkbuf', 'clkload', 'delaybuf', 'clkmacro', 'clkport'))),
    ('hold', lambda name, master: name.startswith('hold')),
    ('port buffer', lambda name, master: name.startswith(('input', 'output', 'port_'))),
    ('repair', lambda name, master: master.startswith(('BUF', 'INV')) and re.match(
        r'(place|load_slew|wire|split|rebuffer|max_cap|max_length|fanout|gain)\d', name)),
    ('tie', lambda name, master: master.startswith('TIE')),
    ('logic', lambda name, master: True),
]


def kinds(pairs):
    counts = {kind: 0 for kind, _ in KIND_RULES}
    for name, master in pairs:
        for kind, rule in KIND_RULES:
            if rule(name, master):
                counts[kind] += 1
                break
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: cell_census.py NETLIST_OR_LAYOUT')
    counts = kinds(instances(sys.argv[1]))
    standard = sum(count for kind, count in counts.items() if kind not in ('physical', 'macro'))
    for kind, count in counts.items():
        print(f'{kind:12s} {count:8,d}')
    print(f'{"standard":12s} {standard:8,d}')


if __name__ == '__main__':
    main()
