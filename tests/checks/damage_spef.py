#!/usr/bin/env python3
# ==============================================================
#  damage_spef.py
#  Partition SPEF copy with a lost net and a loaded clock
# ==============================================================
# The first net with a driver and a load loses its parasitics, and the
# capacitance of the first leaf clock net is multiplied a hundredfold, so
# its registers clock late. Flat timing and the skew check must both fail.
import re
import sys

source, target = sys.argv[1], sys.argv[2]

names = {}
for line in open(source):
    if line.startswith('*D_NET'):
        break
    match = re.match(r'^(\*\d+) (\S+)$', line.strip())
    if match:
        names[match.group(1)] = match.group(2)
leaf = next((index for index, name in names.items() if re.match(r'clknet_leaf_\d+_', name)), None)
if leaf is None:
    sys.exit('damage_spef.py: no leaf clock net in %s' % source)

dropped, loaded = None, 0
block = []


def flush(copy):
    global dropped, loaded
    if not block:
        return
    head = block[0].split()
    connections = sum(1 for line in block if line.startswith(('*I ', '*P ')))
    if dropped is None and head[1] != leaf and connections >= 2:
        dropped = names.get(head[1], head[1])
    elif head[1] == leaf:
        for number, line in enumerate(block):
            words = line.split()
            if number == 0:
                block[0] = '*D_NET %s %g\n' % (words[1], float(words[2]) * 100)
            elif in_caps(number) and len(words) >= 3:
                words[-1] = '%g' % (float(words[-1]) * 100)
                block[number] = ' '.join(words) + '\n'
        loaded += 1
        copy.writelines(block)
    else:
        copy.writelines(block)
    block.clear()


def in_caps(number):
    section = None
    for line in block[:number + 1]:
        if line.startswith('*'):
            section = line.split()[0]
    return section == '*CAP' and not block[number].startswith('*')


with open(source) as spef, open(target, 'w') as copy:
    for line in spef:
        if line.startswith('*D_NET'):
            flush(copy)
            block.append(line)
        elif block:
            block.append(line)
            if line.startswith('*END'):
                flush(copy)
        else:
            copy.write(line)
    flush(copy)

if dropped is None or not loaded:
    sys.exit('damage_spef.py: nothing to damage in %s' % source)
print('%s: net %s dropped, clock net %s loaded a hundredfold' % (target, dropped, names[leaf]))
