#!/usr/bin/env python3
# ==============================================================
#  vt_share.py
#  Share of each threshold voltage in a netlist
# ==============================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from layout_data import read_instances

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--level', required=True)
parser.add_argument('--blocks', nargs='*', default=[], help='macro and partition masters, which carry no Vt')
parser.add_argument('--limit', type=float, default=28.0, help='largest SLVT share, percent')
args = parser.parse_args()

if not Path(args.netlist).is_file():
    sys.exit('vt-share: FAIL %s: no netlist %s' % (args.level, args.netlist))

# --------------------------------------------------------------
#  Count
# --------------------------------------------------------------
KIT_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')

counts = Counter()
physical = 0
blocks = 0
unknown = Counter()
for master, _ in read_instances(args.netlist):
    match = KIT_CELL.match(master)
    if master in args.blocks:
        blocks += 1
    elif not match:
        unknown[master] += 1
    elif PHYSICAL.match(master):
        physical += 1
    else:
        counts[match.group(2)] += 1

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------
total = sum(counts.values())
names = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
print('vt-share: %s, %s' % (args.level, args.netlist))
print('  %-6s %9s %8s' % ('Vt', 'cells', 'share'))
for vt in ('R', 'L', 'SL'):
    print('  %-6s %9d %7.1f%%' % (names[vt], counts[vt], 100.0 * counts[vt] / total if total else 0.0))
print('  %-6s %9d' % ('total', total))
print('  left out: %d fill, tap and decap cells, %d macros and partitions' % (physical, blocks))

failures = []
if unknown:
    failures.append('masters of no known kind: %s' % ', '.join(sorted(unknown)[:5]))
if not total:
    failures.append('no standard cells found')
share = 100.0 * counts['SL'] / total if total else 100.0
if share > args.limit:
    failures.append('SLVT share %.1f%% over %.0f%%' % (share, args.limit))

for text in failures:
    print('  miss: ' + text)
print('vt-share: %s %s, SLVT %.1f%% (at most %.0f%%)' % ('PASS' if not failures else 'FAIL', args.level, share, args.limit))
sys.exit(1 if failures else 0)
