#!/usr/bin/env python3
# ==============================================================
#  floorplan_top.py
#  Spine, partition stack and pins of the top
# ==============================================================
import argparse
import sys

from layout_data import (X_GRID, Y_GRID, read_config, read_lef_sizes, read_instances, read_ports,
                         index_of, snap, snap_up, scan_area)

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--out', required=True, help='folder for outline.tcl, macros.tcl and pins.tcl')
args = parser.parse_args()

cfg = read_config(args.config)
sizes = read_lef_sizes(args.lef)
instances = read_instances(args.netlist)

# --------------------------------------------------------------
#  Cells and partitions
# --------------------------------------------------------------
partition_cell = cfg['PARTITION_CELL']
partitions = []
cell_area = 0.0
for master, name in instances:
    if master == partition_cell:
        partitions.append(name)
    elif master in sizes:
        cell_area += scan_area(master, sizes)
    else:
        sys.exit('no LEF size for %s (%s)' % (master, name))

if len(partitions) != int(cfg['PARTITION_COUNT']):
    sys.exit('%d instances of %s, %s expected' % (len(partitions), partition_cell, cfg['PARTITION_COUNT']))
partitions.sort(key=lambda name: index_of(name, cfg['INDEX_PATTERN']))
part_w, part_h = sizes[partition_cell]

# --------------------------------------------------------------
#  Outline
# --------------------------------------------------------------
# The core is exactly as tall as the stack of partitions and their channels.
# The spine takes the top's own cells at SPINE_UTILIZATION, and no less than
# SPINE_MIN_WIDTH for the crossbar's north-south wiring.
channel = float(cfg['CHANNEL'])
margin = float(cfg['CORE_MARGIN'])
count = len(partitions)
core_h = snap_up(count * part_h + (count - 1) * channel, Y_GRID)
spine_w = max(float(cfg['SPINE_MIN_WIDTH']),
              cell_area / (float(cfg['SPINE_UTILIZATION']) / 100) / core_h)
spine_w = snap_up(spine_w, X_GRID)
core_w = snap_up(spine_w + part_w + float(cfg['EAST_MARGIN']), X_GRID)
core = (margin, margin, margin + core_w, margin + core_h)
die = (0, 0, snap(core_w + 2 * margin, X_GRID), snap(core_h + 2 * margin, Y_GRID))

with open(args.out + '/outline.tcl', 'w') as out:
    out.write('initialize_floorplan -site asap7sc7p5t -die_area {%g %g %g %g} -core_area {%g %g %g %g}\n' % (die + core))

# --------------------------------------------------------------
#  Partition stack
# --------------------------------------------------------------
# Partition 0 is at the north end. Every west edge abuts the spine.
with open(args.out + '/macros.tcl', 'w') as out:
    x = snap(core[0] + spine_w, 0.054)
    for index, name in enumerate(partitions):
        y = core[3] - part_h - index * (part_h + channel)
        # The partition's M4 and M6 pins meet the top's tracks only on a 192 nm
        # step, the common multiple of the two pitches. On the M4 step alone the
        # router found no access to the M6 pins of five partitions.
        y -= y % 0.192
        if y < core[1]:
            y += 0.192
        out.write('place_macro -macro_name {%s} -location {%g %g} -orientation R0 -exact\n'
                  % (name, x, round(y, 4)))

# --------------------------------------------------------------
#  Pins
# --------------------------------------------------------------
# West edge from north to south: channel 0, clock and reset, channel 1, and
# scan at the south end. AXI4-Lite and the forwarded clock are on the north
# edge above the register block at the north end of the spine.
ports = read_ports(args.netlist)
west = {
    'ch0': [port for port in ports if port.startswith('ch0_')],
    'core': [port for port in ports if port in ('clk', 'rst_n')],
    'ch1': [port for port in ports if port.startswith('ch1_')],
    'scan': [port for port in ports if port.startswith('scan_')],
}
north = [port for port in ports if port.startswith('axi_') or port == 'clk_reg_out']
grouped = sum(len(names) for names in west.values()) + len(north)
if grouped != len(ports):
    sys.exit('%d ports outside every group' % (len(ports) - grouped))

middle = (core[1] + core[3]) / 2
scan_top = core[1] + float(cfg['SCAN_PIN_SPAN'])
regions = {
    'ch0': (middle + 2, core[3]),
    'core': (middle - 2, middle + 2),
    'ch1': (scan_top, middle - 2),
    'scan': (core[1], scan_top),
}
lines = []
for label, names in west.items():
    low, high = regions[label]
    lines.append('set_io_pin_constraint -region left:%g-%g -pin_names {%s}' % (low, high, ' '.join(names)))
lines.append('set_io_pin_constraint -region top:%g-%g -pin_names {%s}' % (core[0], core[0] + spine_w, ' '.join(north)))
lines.append('')
lines.append('place_pins -hor_layers {%s} -ver_layers {%s} -exclude right:* -exclude bottom:*'
             % (cfg['PIN_LAYERS'], cfg['NORTH_PIN_LAYERS']))
with open(args.out + '/pins.tcl', 'w') as out:
    out.write('\n'.join(lines) + '\n')

print('cells %.1f um2, spine %.2f um, core %.2f x %.2f um, die %.2f x %.2f um, partition %.2f x %.2f um'
      % (cell_area, spine_w, core_w, core_h, die[2], die[3], part_w, part_h))
