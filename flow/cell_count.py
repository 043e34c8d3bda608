#!/usr/bin/env python3
# ==============================================================
#  cell_count.py
#  Cell counts of a netlist by unit
# ==============================================================
# Flops by unit. A unit is the first level of the instance name (g_lane[3].u_decoder counts
# under g_lane[3]); cells that synthesis named itself count under (top).
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from layout_data import read_instances

counts = Counter()
flops = Counter()
for master, name in read_instances(sys.argv[1]):
    unit = name.split('.')[0] if '.' in name else '(top)'
    unit = re.sub(r'\$.*', '', unit)
    counts[unit] += 1
    if re.match(r'(DFF|SDF)', master):
        flops[unit] += 1

print('%-32s %8s %8s' % ('unit', 'cells', 'flops'))
for unit, count in sorted(counts.items()):
    print('%-32s %8d %8d' % (unit, count, flops[unit]))
print('%-32s %8d %8d' % ('total', sum(counts.values()), sum(flops.values())))
