#!/usr/bin/env python3
# ==============================================================
#  final_floorplan.py
#  Utilization and channels of the final layouts
# ==============================================================
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from layout_data import ROW_HEIGHT, read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument('--partition-def', required=True)
parser.add_argument('--top-def', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--partition-cell', default='merge_engine')
parser.add_argument('--utilization', type=float, default=62.0, help='target, percent')
parser.add_argument('--tolerance', type=float, default=2.0, help='points either side of the target')
parser.add_argument('--channel', type=float, default=12.0, help='widest channel between partitions, um')
args = parser.parse_args()

failures = []


def fail(text):
    print('  miss: ' + text)
    failures.append(text)


# --------------------------------------------------------------
#  DEF reader
# --------------------------------------------------------------
# Components are read one statement at a time, since a statement can span lines
PLACEMENT = re.compile(r'^- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')


def read_def(path):
    units, rows, components = None, [], []
    in_components, statement = False, ''
    for line in open(path):
        if in_components:
            if line.startswith('END COMPONENTS'):
                break
            statement += ' ' + line.strip()
            if statement.rstrip().endswith(';'):
                match = PLACEMENT.match(statement.strip())
                if not match:
                    raise SystemExit('final-floorplan: FAIL, component not placed or not read: %s' % statement.strip()[:120])
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace('\\', ''), master, int(x) / units, int(y) / units, orient))
                statement = ''
        elif line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('ROW '):
            words = line.split()
            rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
        elif line.startswith('COMPONENTS '):
            in_components = True
    if units is None or not rows or not components:
        raise SystemExit('final-floorplan: FAIL, %s lacks units, rows or components' % path)
    return rows, components


sizes = read_lef_sizes(args.lef)


def box(component):
    _, master, x, y, orient = component
    if master not in sizes:
        raise SystemExit('final-floorplan: FAIL, no LEF size for %s' % master)
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def area(component):
    left, bottom, right, top = box(component)
    return (right - left) * (top - bottom)


# --------------------------------------------------------------
#  Partition utilization
# --------------------------------------------------------------
rows, components = read_def(args.partition_def)
core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)
core_area = (core[2] - core[0]) * (core[3] - core[1])

KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
macro_area = sum(area(entry) for entry in components if not KIT_CELL.search(entry[1]))
macros = sum(1 for entry in components if not KIT_CELL.search(entry[1]))
cells = [entry for entry in components if KIT_CELL.search(entry[1]) and not re.match(r'(FILLER|DECAP)', entry[1])]
taps = sum(1 for entry in cells if entry[1].startswith('TAPCELL'))
cell_area = sum(area(entry) for entry in cells)
utilization = 100.0 * cell_area / (core_area - macro_area)

print('final-floorplan: partition %s' % args.partition_def)
print('  %-34s %12.1f um2' % ('core area', core_area))
print('  %-34s %12.1f um2 (%d macros)' % ('macro footprints', macro_area, macros))
print('  %-34s %12.1f um2 (%d cells, %d taps)' % ('standard cells and taps', cell_area, len(cells), taps))
print('  %-34s %12.1f %%   (target %.0f%%, within %.0f points)' % ('utilization', utilization, args.utilization, args.tolerance))
if abs(utilization - args.utilization) > args.tolerance:
    fail('utilization %.1f%% is more than %.0f points from %.0f%%' % (utilization, args.tolerance, args.utilization))

# --------------------------------------------------------------
#  Channels between partitions
# --------------------------------------------------------------
_, components = read_def(args.top_def)
stack = sorted((entry for entry in components if entry[1] == args.partition_cell), key=lambda entry: -entry[3])
print('final-floorplan: top %s' % args.top_def)
if len(stack) < 2:
    fail('%d partitions found in the top' % len(stack))
for upper, lower in zip(stack, stack[1:]):
    gap = box(upper)[1] - box(lower)[3]
    overlap_x = min(box(upper)[2], box(lower)[2]) - max(box(upper)[0], box(lower)[0])
    print('  channel %-22s %8.2f um' % ('%s to %s' % (upper[0], lower[0]), gap))
    if gap > args.channel or gap < 0 or overlap_x <= 0:
        fail('channel between %s and %s is %.2f um (0 to %.0f um, facing each other)' % (upper[0], lower[0], gap, args.channel))

print('final-floorplan: %s, utilization %.1f%%, widest channel %s'
      % ('PASS' if not failures else 'FAIL', utilization,
         '%.2f um' % max(box(upper)[1] - box(lower)[3] for upper, lower in zip(stack, stack[1:])) if len(stack) > 1 else 'none'))
sys.exit(1 if failures else 0)
