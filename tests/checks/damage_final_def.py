#!/usr/bin/env python3
# ==============================================================
#  damage_final_def.py
#  Final DEF copies with a crowded core and a wide channel
# ==============================================================
# The partition copy loses the rows of its northern half, so its core
# shrinks and utilization about doubles. The top copy moves its lowest
# partition 20 um south, which opens a channel of about 24 um.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--partition', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# --------------------------------------------------------------
#  Partition rows
# --------------------------------------------------------------
die_top = None
for line in open(args.partition):
    match = re.match(r'DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)', line)
    if match:
        die_top = int(match.group(1))
        break

dropped = 0
with open(args.partition) as source, open(out / 'merge_engine.def', 'w') as copy:
    for line in source:
        if line.startswith('ROW ') and int(line.split()[4]) > die_top // 2:
            dropped += 1
            continue
        copy.write(line)

# --------------------------------------------------------------
#  Top partition
# --------------------------------------------------------------
placements = []
for line in open(args.top):
    match = re.match(r'\s+- (u_engine\d+) merge_engine .*\( (-?\d+) (-?\d+) \)', line)
    if match:
        placements.append((int(match.group(3)), match.group(1)))
    elif line.startswith('END COMPONENTS'):
        break
if not placements:
    sys.exit('damage_final_def.py: no partition in %s' % args.top)
lowest = min(placements)[1]

units = 1000
moved = 0
with open(args.top) as source, open(out / 'merge_top.def', 'w') as copy:
    for line in source:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        match = re.match(r'(\s+- %s merge_engine .*\( -?\d+ )(-?\d+)( \).*)$' % lowest, line)
        if match:
            line = '%s%d%s\n' % (match.group(1), int(match.group(2)) - 20 * units, match.group(3))
            moved += 1
        copy.write(line)

if not dropped or not moved:
    sys.exit('damage_final_def.py: nothing to damage')
print('%s: %d rows dropped, %s moved 20 um south' % (out, dropped, lowest))
