#!/usr/bin/env python3
# ==============================================================
#  break_netlist.py
#  Netlist copy with one gate changed
# ==============================================================
# Turns the first inverter that drives an output port into a buffer of the
# same threshold, so that one output bit is inverted. The equivalence check
# must find the copy unequal to the RTL.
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

inverter = re.compile(r'^(\s*)INVx\w+_ASAP7_75t_(\w+)(\s+(\S+)\s*\(.*?\);)', re.M | re.S)
for gate in inverter.finditer(text):
    driven = re.search(r'\.Y\(([^()]*)\)', gate.group(3))
    if driven and driven.group(1).strip() in outputs:
        break
else:
    sys.exit(f'break_netlist: no inverter drives an output port in {source}')

buffer = f'BUFx2_ASAP7_75t_{gate.group(2)}'
text = text[:gate.start()] + gate.group(1) + buffer + gate.group(3) + text[gate.end():]
open(target, 'w').write(text)
print(f'break_netlist: {gate.group(4)} (drives {driven.group(1).strip()}) changed to {buffer} in {target}')
