#!/usr/bin/env python3
# ==============================================================
#  raise_slvt.py
#  Netlist copy with most cells turned to SLVT
# ==============================================================
# Every second RVT or LVT logic cell takes its SLVT twin, which puts the
# share well over the limit. The copy is for the Vt check alone.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
CELL = re.compile(r'^(\s*)(?!FILLER|TAPCELL|DECAP)(\w+?)_ASAP7_75t_(R|L) ')

swapped = 0
seen = 0
with open(source) as netlist, open(target, 'w') as copy:
    for line in netlist:
        match = CELL.match(line)
        if match:
            seen += 1
            if seen % 2:
                line = CELL.sub(r'\1\2_ASAP7_75t_SL ', line, count=1)
                swapped += 1
        copy.write(line)

if not swapped:
    sys.exit('raise_slvt.py: no RVT or LVT cell in %s' % source)
print('%s: %d of %d RVT and LVT cells turned to SLVT' % (target, swapped, seen))
