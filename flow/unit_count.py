#!/usr/bin/env python3
# ==============================================================
#  unit_count.py
#  Cells by unit from the hierarchy statistics
# ==============================================================
# Reads the statistics of the count run (one block per module, with its own
# cells and its submodules) and sums each unit below the top.
import re
import sys

text = open(sys.argv[1]).read()
top = sys.argv[2]
own = {}
children = {}
for block in re.split(r'^=== ', text, flags=re.M)[1:]:
    name = block.split(' ===', 1)[0]
    if name == 'design hierarchy':
        continue
    match = re.search(r'^\s+(\d+)\s+[\d.]+ cells', block, re.M)
    own[name] = int(match.group(1)) if match else 0
    children[name] = [(int(count), child) for count, child in re.findall(r'^\s+(\d+)\s+-\s{3}(\S+)', block, re.M)]


def total(name):
    return own[name] + sum(count * total(child) for count, child in children[name])


units = {}
for count, child in children[top]:
    unit = re.sub(r'(__[0-9a-f]+)?(\$\d+)?$', '', child)
    units[unit] = units.get(unit, 0) + count * total(child)
glue = own[top]

print('%-24s %9s' % ('unit', 'cells'))
for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
    print('%-24s %9d' % (unit, cells))
print('%-24s %9d' % ('(top glue)', glue))
print('%-24s %9d' % ('total', sum(units.values()) + glue))
