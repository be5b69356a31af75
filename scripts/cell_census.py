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
