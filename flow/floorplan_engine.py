#!/usr/bin/env python3
# ==============================================================
#  floorplan_engine.py
#  Outline, macros and pins of the partition strip
# ==============================================================
import argparse
import math
import sys

from layout_data import (X_GRID, Y_GRID, SITE_WIDTH, ROW_HEIGHT, read_config, read_lef_sizes,
                         read_instances, read_ports, index_of, snap, snap_up, snap_down, scan_area)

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
#  Cells and macros
# --------------------------------------------------------------
macro_cells = {cfg[key]: key for key in
               ('LANE_BUFFER_CELL', 'DESC_QUEUE_CELL', 'BLOCK_STORE_CELL', 'WRITE_BUFFER_CELL')}
macros = {key: [] for key in macro_cells.values()}
cell_area = 0.0
for master, name in instances:
    if master in macro_cells:
        macros[macro_cells[master]].append(name)
    elif master in sizes:
        cell_area += scan_area(master, sizes)
    else:
        sys.exit('no LEF size for %s (%s)' % (master, name))

# One lane buffer per lane, FAN_IN of 4 to 10
expected = {'LANE_BUFFER_CELL': len(macros['LANE_BUFFER_CELL']), 'DESC_QUEUE_CELL': 1, 'BLOCK_STORE_CELL': 2,
            'WRITE_BUFFER_CELL': 1}
if not 4 <= expected['LANE_BUFFER_CELL'] <= 10:
    sys.exit('%d lane buffers, 4 to 10 expected' % expected['LANE_BUFFER_CELL'])
for key, count in expected.items():
    if len(macros[key]) != count:
        sys.exit('%d instances of %s, %d expected' % (len(macros[key]), cfg[key], count))

pattern = cfg['INDEX_PATTERN']
lanes = sorted(macros['LANE_BUFFER_CELL'], key=lambda name: index_of(name, pattern))
stores = sorted(macros['BLOCK_STORE_CELL'], key=lambda name: index_of(name, pattern))
macro_area = sum(sizes[cfg[key]][0] * sizes[cfg[key]][1] * count for key, count in expected.items())

# --------------------------------------------------------------
#  Outline
# --------------------------------------------------------------
# Utilization counts cells and taps over the core less the macros, at
# placement. Taps are one per TAP_DISTANCE of each row, plus the two ends.
utilization = float(cfg['UTILIZATION']) / 100
aspect = float(cfg['ASPECT'])
cell_area *= 1 + float(cfg['PLACE_GROWTH']) / 100
tap_w, tap_h = sizes[cfg['TAP_CELL']]
tap_area = 0.0
for _ in range(3):
    core_area = (cell_area + tap_area) / utilization + macro_area
    height = snap_up(math.sqrt(core_area / aspect), Y_GRID)
    width = snap_up(core_area / height, X_GRID)
    rows = int(height / ROW_HEIGHT)
    tap_area = rows * (math.ceil(width / float(cfg['TAP_DISTANCE'])) + 2) * tap_w * tap_h

margin = float(cfg['CORE_MARGIN'])
die = (0, 0, snap(width + 2 * margin, X_GRID), snap(height + 2 * margin, Y_GRID))
core = (margin, margin, margin + width, margin + height)

# --------------------------------------------------------------
#  Macro positions
# --------------------------------------------------------------
halo_x = float(cfg['MACRO_HALO_X'])
west_end = float(cfg['WEST_END_LENGTH'])
places = []


def place(name, cell, x, north):
    macro_w, macro_h = sizes[cell]
    # the macros' pins lie on the M4 tracks when the origin is on a 48 nm step
    y = snap_down(core[3] - macro_h, 0.048) if north else snap_up(core[1], 0.048)

    # Every macro stands at one offset (three sites) from the 432 nm grid on
    # which sites, M3 and M5 tracks meet. Lanes at other offsets left the router
    # about 120 markers each between the M4 pin landings and the macro's M4
    # obstruction.
    x = snap(core[0] + x, X_GRID) + 3 * SITE_WIDTH
    places.append((name, round(x, 4), round(y, 4), 'R0'))
    return macro_w


# West end: write buffer north and descriptor queue south next to the port
# registers, then the two block stores, with rows for the encoder between.
column_a = 20.0
place(macros['WRITE_BUFFER_CELL'][0], cfg['WRITE_BUFFER_CELL'], column_a, True)
place(macros['DESC_QUEUE_CELL'][0], cfg['DESC_QUEUE_CELL'], column_a, False)
column_b = column_a + sizes[cfg['WRITE_BUFFER_CELL']][0] + 16.0
place(stores[0], cfg['BLOCK_STORE_CELL'], column_b, True)
place(stores[1], cfg['BLOCK_STORE_CELL'], column_b, False)
if column_b + sizes[cfg['BLOCK_STORE_CELL']][0] + 14.0 > west_end:
    sys.exit('west end of %.1f um too short for its macros' % west_end)

# Lane buffers alternate north and south. Each pair stands close, so that
# the band where north and south macros overlap keeps row pieces wide enough
# for taps between the pairs.
lane_w = sizes[cfg['LANE_BUFFER_CELL']][0]
pair_pitch = (width - west_end) / ((len(lanes) + 1) // 2)
pair_width = 2 * lane_w + 2 * halo_x
if pair_pitch - pair_width - 2 * halo_x < float(cfg['ROW_MIN_WIDTH']):
    sys.exit('lane pair pitch %.1f um leaves rows under the tap width' % pair_pitch)
for index, name in enumerate(lanes):
    pair_start = west_end + (index // 2) * pair_pitch + (pair_pitch - pair_width) / 2
    place(name, cfg['LANE_BUFFER_CELL'], pair_start + (index % 2) * (lane_w + 2 * halo_x), index % 2 == 0)
pitch = pair_pitch / 2

# --------------------------------------------------------------
#  Pins, west edge only
# --------------------------------------------------------------
# Groups run north to south in the order of the units behind them: write
# port at the write buffer, read port at the staging buffer, descriptors at
# the queue, scan last.
ports = read_ports(args.netlist)
groups = [
    ('write', ('wr_req_', 'wr_rsp_')),
    ('read', ('rd_req_', 'rd_rsp_')),
    ('control', ('clk', 'rst_n', 'ctl_', 'bist_')),
    ('descriptor', ('desc_',)),
    ('scan', ('scan_',)),
]
members = {label: [port for port in ports if port.startswith(prefixes)] for label, prefixes in groups}
placed = sum(len(names) for names in members.values())
if placed != len(ports):
    missing = [port for port in ports if not any(port in names for names in members.values())]
    sys.exit('ports outside every group: %s' % ' '.join(missing[:10]))

# --------------------------------------------------------------
#  Tcl for the floorplan stage
# --------------------------------------------------------------
with open(args.out + '/outline.tcl', 'w') as out:
    out.write('initialize_floorplan -site asap7sc7p5t -die_area {%g %g %g %g} -core_area {%g %g %g %g}\n' % (die + core))

with open(args.out + '/macros.tcl', 'w') as out:
    for name, x, y, orient in places:
        out.write('place_macro -macro_name {%s} -location {%g %g} -orientation %s -exact\n' % (name, x, y, orient))

lines = []

top = core[3]
span = core[3] - core[1]
for label, _ in groups:
    names = members[label]
    share = span * len(names) / len(ports)
    lines.append('set_io_pin_constraint -region left:%g-%g -pin_names {%s}' % (top - share, top, ' '.join(names)))
    top -= share
lines.append('')

layers = cfg['PIN_LAYERS'].split()
lines.append('place_pins -hor_layers {%s} -ver_layers M5 -exclude top:* -exclude bottom:* -exclude right:*' % ' '.join(layers))

with open(args.out + '/pins.tcl', 'w') as out:
    out.write('\n'.join(lines) + '\n')

print('cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, lane pitch %.2f um'
      % (cell_area, macro_area, width, height, die[2], die[3], pitch))
