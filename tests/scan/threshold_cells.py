#!/usr/bin/env python3
# ==============================================================
#  threshold_cells.py
#  LVT and SLVT cells wrapped round the RVT models
# ==============================================================
# The kit ships simulation models for the RVT cells only. The LVT and SLVT
# cells have the same function and pins, so each one is written here as a
# wrapper of its RVT twin, and the physical-only cells as empty modules.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--models', nargs='+', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

header = re.compile(r'^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule', re.M | re.S)
direction = re.compile(r'^\s*(input|output|inout)\s+([^;]+);', re.M)

cells = {}
for path in args.models:
    text = open(path).read()
    for match in header.finditer(text):
        name, ports, body = match.groups()
        ports = [port.strip() for port in (ports or '').split(',') if port.strip()]
        declared = {}
        for line in direction.finditer(body):
            for port in line.group(2).split(','):
                declared[port.strip()] = line.group(1)
        missing = [port for port in ports if port not in declared]
        if missing:
            sys.exit(f'threshold_cells: {name} in {path}: no direction for {" ".join(missing)}')
        cells[name] = [(port, declared[port]) for port in ports]

if not cells:
    sys.exit('threshold_cells: no cell models read')

with open(args.out, 'w') as out:
    for name in sorted(cells):
        ports = cells[name]
        for vt in ('L', 'SL'):
            listed = f' ({", ".join(port for port, _ in ports)})' if ports else ''
            out.write(f'module {name}_ASAP7_75t_{vt}{listed};\n')
            for port, kind in ports:
                out.write(f'  {kind} {port};\n')
            if ports:
                links = ', '.join(f'.{port}({port})' for port, _ in ports)
                out.write(f'  {name}_ASAP7_75t_R twin ({links});\n')
            out.write('endmodule\n\n')

print(f'threshold_cells: {len(cells)} cells, {2 * len(cells)} wrappers in {args.out}')
