#!/usr/bin/env python3
# ==============================================================
#  check_floorplan.py
#  Placed design against the floorplan and scan targets
# ==============================================================
import argparse
import re
import sys

from layout_data import read_config

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--level', required=True, choices=['merge_engine', 'merge_top'])
args = parser.parse_args()

cfg = read_config(args.config)
misses = []


def check(ok, text):
    print('%-4s %s' % ('ok' if ok else 'MISS', text))
    if not ok:
        misses.append(text)


# --------------------------------------------------------------
#  LEF
# --------------------------------------------------------------
masters = {}
name = None
for path in args.lef:
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'MACRO':
            name = words[1]
            masters[name] = {'size': (0.0, 0.0), 'class': ''}
        elif name and words[:1] == ['CLASS']:
            masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
        elif name and words[:1] == ['SIZE'] and len(words) >= 4:
            masters[name]['size'] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ['END', name]:
            name = None

# --------------------------------------------------------------
#  DEF
# --------------------------------------------------------------
text = open(args.def_file).read().replace('\\', '')
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]


def section(label):
    match = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (label, label), text, re.S | re.M)
    if not match:
        sys.exit('%s: no %s section' % (args.def_file, label))
    return match.group(1)


components = {}
for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section('COMPONENTS'), re.M | re.S):
    place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
    if not place:
        check(False, 'component %s is not placed' % match.group(1))
        continue
    components[match.group(1)] = (match.group(2), float(place.group(2)) / units,
                                  float(place.group(3)) / units, place.group(4))

pins = {}
for block in section('PINS').split('\n    - ')[0:]:
    head = re.match(r'\s*-?\s*(\S+) \+ NET', block)
    if not head or '+ USE POWER' in block or '+ USE GROUND' in block:
        continue
    layer = re.search(r'\+ LAYER (\S+)', block)
    place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
    if not layer or not place:
        check(False, 'pin %s is not placed' % head.group(1))
        continue
    pins[head.group(1)] = (layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units)

rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
        for x, y, count, step in re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M)]
core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27)

nets = {}
for match in re.finditer(r'^\s*- (\S+)((?:\s*\( [^)]* \))*)', section('NETS'), re.M):
    nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', match.group(2))

# --------------------------------------------------------------
#  Instances
# --------------------------------------------------------------
macros = {name: entry for name, entry in components.items() if masters[entry[0]]['class'].startswith('BLOCK')}
cells = {name: entry for name, entry in components.items() if name not in macros}


def box(entry):
    master, x, y, orient = entry
    width, height = masters[master]['size']
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


# every flop a scan flop
plain = [name for name, entry in cells.items() if re.match(r'(DFF|DHL)', entry[0])]
flops = {name for name, entry in cells.items() if entry[0].startswith('SDFH')}
check(not plain, 'every flop is a scan flop (%d SDFH, %d plain%s)' % (len(flops), len(plain),
      ', such as %s' % plain[0] if plain else ''))

# macros face west: R0 or mirrored about the x axis
facing = [name for name, entry in macros.items() if entry[3] not in ('N', 'FS')]
check(not facing, 'macros with pins facing west (%d macros%s)' % (len(macros), ', not %s' % ' '.join(facing[:3]) if facing else ''))

# keep-outs
halo_x, halo_y = float(cfg['MACRO_HALO_X']), float(cfg['MACRO_HALO_Y'])
inside = []
for macro, entry in macros.items():
    left, bottom, right, top = box(entry)
    left, bottom, right, top = left - halo_x + 0.001, bottom - halo_y + 0.001, right + halo_x - 0.001, top + halo_y - 0.001
    for name, cell in cells.items():
        x0, y0, x1, y1 = box(cell)
        if x0 < right and x1 > left and y0 < top and y1 > bottom and not name.startswith('PHY_EDGE'):
            inside.append((macro, name))
check(not inside, 'macro keep-outs of %.2f x %.2f um are free of cells%s' % (halo_x, halo_y,
      ' (%d cells, such as %s at %s)' % (len(inside), inside[0][1], inside[0][0]) if inside else ''))

# routing layers
expected_top = {'merge_engine': 'M6', 'merge_top': 'M7'}[args.level]
check(cfg['MAX_LAYER'] == expected_top, 'signal layers to %s (setting %s)' % (expected_top, cfg['MAX_LAYER']))
layer_number = lambda layer: int(layer[1:]) if re.match(r'M\d$', layer) else 99
high = [name for name, pin in pins.items() if layer_number(pin[0]) > layer_number(expected_top)]
check(not high, 'no signal pin above %s%s' % (expected_top, ' (%s)' % high[0] if high else ''))

# --------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------
# Each chain is traced from its scan_in port through SI, QN, buffers, lockup
# latches, the scan gates in front of partitions and the partitions to its
# scan_out port.
readers = {}
driven = {}
for net, terms in nets.items():
    for inst, pin in terms:
        driven[(inst, pin)] = net
        readers.setdefault(net, []).append((inst, pin))
port_net = {inst_pin[1]: net for net, terms in nets.items() for inst_pin in terms if inst_pin[0] == 'PIN'}
for net, terms in nets.items():
    for inst, pin in terms:
        if inst == 'PIN':
            port_net[pin] = net



def find_next(net, chain, depth):
    # the next chain element on this net, also behind buffers that repair added
    buffers = []
    for inst, pin in readers.get(net, []):
        master = components.get(inst, ('',))[0]
        if inst == 'PIN' and pin == 'scan_out[%d]' % chain:
            return ('PIN', pin), None
        if master.startswith('SDFH') and pin == 'SI':
            return (inst, 'QN'), None
        if master.startswith('DLL') and pin == 'D':
            return (inst, 'Q'), None
        if master == partition_cell and pin == 'scan_in[%d]' % chain:
            return (inst, 'scan_out[%d]' % chain), None
        if re.match(r'(BUF|HB)', master) and pin == 'A':
            buffers.append(inst)
        if master == cfg.get('SCAN_GATE_CELL') and pin == 'A':
            buffers.append(inst)
    if depth:
        for inst in buffers:
            step, _ = find_next(driven.get((inst, 'Y')), chain, depth - 1)
            if step:
                return step, inst
    return None, None


chains = int(cfg['SCAN_CHAINS'])
visited = set()
partition_cell = cfg.get('PARTITION_CELL')
for chain in range(chains):
    net = port_net.get('scan_in[%d]' % chain)
    length, crossings, ended = 0, 0, False
    for _ in range(len(cells) + 100):
        if net is None:
            break
        step, _ = find_next(net, chain, 30)
        if step and step[0] == 'PIN':
            ended = True
            break
        if step and components[step[0]][0].startswith('SDFH'):
            length += 1
        if step and components[step[0]][0] == partition_cell:
            crossings += 1
        if not step or step in visited:
            break
        visited.add(step)
        net = driven.get(step)
    check(ended and length > 0, 'chain %d runs from scan_in[%d] to scan_out[%d] (%d flops%s)'
          % (chain, chain, chain, length, ', %d partitions' % crossings if partition_cell else ''))
    if partition_cell:
        check(crossings == int(cfg['PARTITION_COUNT']), 'chain %d passes every partition' % chain)
unchained = flops - {inst for inst, _ in visited}
check(not unchained, 'every scan flop on a chain (%d left%s)' % (len(unchained), ', such as %s' % min(unchained) if unchained else ''))

# --------------------------------------------------------------
#  Level targets
# --------------------------------------------------------------
if args.level == 'merge_engine':
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[entry[0]]['size'][0] * masters[entry[0]]['size'][1] for entry in macros.values())
    cell_area = sum(masters[entry[0]]['size'][0] * masters[entry[0]]['size'][1] for entry in cells.values()
                    if not re.match(r'(FILLER|DECAP)', entry[0]))
    utilization = 100 * cell_area / (core_area - macro_area)
    target = float(cfg['UTILIZATION'])
    check(abs(utilization - target) <= 2.0, 'utilization %.1f%% against %.0f%% (cells and taps %.0f um2, core less macros %.0f um2)'
          % (utilization, target, cell_area, core_area - macro_area))
    strip = (die[2] - die[0]) / (die[3] - die[1])
    check(4.5 <= strip <= 5.5, 'strip of %.2f:1, long edge east-west' % strip)
    west = [name for name, pin in pins.items() if abs(pin[1] - die[0]) > 0.5]
    check(not west, 'all %d pins on the west edge%s' % (len(pins), ' (not %s)' % west[0] if west else ''))
    layers = sorted({pin[0] for pin in pins.values()})
    check(set(layers) <= set(cfg['PIN_LAYERS'].split()), 'pins on %s' % ' '.join(layers))

else:
    stack = sorted(macros.values(), key=lambda entry: -entry[2])
    edges = {round(entry[1], 3) for entry in stack}
    check(len(edges) == 1, 'partition west edges in one line (x %s)' % ' '.join('%.3f' % edge for edge in sorted(edges)))
    gaps = [box(upper)[1] - box(lower)[3] for upper, lower in zip(stack, stack[1:])]
    check(gaps and max(gaps) <= 12.0 and min(gaps) >= 0, 'channels between partitions %s um, at most 12'
          % ' '.join('%.2f' % gap for gap in gaps))
    spine_cells = [name for name, cell in cells.items() if box(cell)[0] >= min(edges) and not name.startswith('PHY_EDGE')]

    middle = (die[1] + die[3]) / 2
    on_west = lambda name: abs(pins[name][1] - die[0]) <= 0.5
    on_north = lambda name: abs(pins[name][2] - die[3]) <= 0.5
    group = lambda prefix: [name for name in pins if name.startswith(prefix)]
    ch0, ch1, scan = group('ch0_'), group('ch1_'), group('scan_')
    north = group('axi_') + group('clk_reg_out')
    check(all(on_west(name) and pins[name][2] >= middle for name in ch0), 'ch0_ on the north half of the west edge (%d pins)' % len(ch0))
    check(all(on_west(name) and pins[name][2] <= middle for name in ch1), 'ch1_ on the south half of the west edge (%d pins)' % len(ch1))
    low0 = min(pins[name][2] for name in ch0)
    high1 = max(pins[name][2] for name in ch1)
    check(all(on_west(name) and high1 < pins[name][2] < low0 for name in ('clk', 'rst_n')), 'clk and rst_n between the channels')
    check(all(on_north(name) and pins[name][1] < min(edges) for name in north), 'axi_ and clk_reg_out on the north edge above the spine (%d pins)' % len(north))
    low1 = min(pins[name][2] for name in ch1)
    check(all(on_west(name) and pins[name][2] < low1 for name in scan), 'scan_ at the south end of the west edge (%d pins)' % len(scan))

print('%s: %d misses' % (args.def_file, len(misses)))
sys.exit(1 if misses else 0)
