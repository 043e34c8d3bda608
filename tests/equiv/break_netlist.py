#!/usr/bin/env python3
# ==============================================================
#  break_netlist.py
#  Netlist copy with one gate changed
# ==============================================================
# Turns the first inverter or buffer that drives an output port into the
# other kind, of the same threshold, so that one output bit is inverted. The
# equivalence check must find the copy unequal to the RTL.
#
# The gate is taken in front of a port on purpose. An inverted gate in the
# logic between registers was tried first and ended undecided (no relation
# between the registers found), not unequal.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

outputs = set()
for match in re.finditer(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', text, re.M):
    high, low, name = match.groups()
    if high is None:
        outputs.add(name)
    else:
        for index in range(int(low), int(high) + 1):
            outputs.add(f'{name}[{index}]')

gates = re.compile(r'^(\s*)(INV|BUF)x\w+_ASAP7_75t_(\w+)(\s+(\S+)\s*\(.*?\);)', re.M | re.S)
for gate in gates.finditer(text):
    driven = re.search(r'\.Y\(([^()]*)\)', gate.group(4))
    if driven and driven.group(1).strip() in outputs:
        break
else:
    sys.exit(f'break_netlist: no inverter or buffer drives an output port in {source}')

other = 'BUFx2' if gate.group(2) == 'INV' else 'INVx2'
replacement = f'{other}_ASAP7_75t_{gate.group(3)}'
text = text[:gate.start()] + gate.group(1) + replacement + gate.group(4) + text[gate.end():]
open(target, 'w').write(text)
print(f'break_netlist: {gate.group(5)} (drives {driven.group(1).strip()}) changed to {replacement} in {target}')
