#!/usr/bin/env python3
# ==============================================================
#  flat_timing.py
#  Setup and hold slack of the flat sessions
# ==============================================================
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--dir', required=True, help='folder of the flat sessions')
parser.add_argument('--runs', nargs='+', required=True, help='MODE_CORNER of each session')
parser.add_argument('--partitions', type=int, default=6)
args = parser.parse_args()

KEYS = ('partitions', 'endpoints', 'setup_wns_flops', 'hold_wns_flops', 'hold_wns_latches', 'latch_borrow_margin',
        'unannotated')

failures = []
rows = []
for run in args.runs:
    path = Path(args.dir) / ('%s.figures' % run)
    if not path.is_file():
        failures.append('%s: no figures at %s' % (run, path))
        continue
    figures, latches = {}, []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'latch':
            latches.append(words[1:])
        else:
            figures[words[0]] = words[1:]
    missing = [key for key in KEYS + ('latch_borrow_max', 'latch_out_setup_wns') if key not in figures]
    if missing:
        failures.append('%s: %s not in %s' % (run, ', '.join(missing), path))
        continue
    try:
        values = {key: float(figures[key][0]) for key in KEYS}
        borrow = float(figures['latch_borrow_max'][0])
        borrow_latch = figures['latch_borrow_max'][1]
        latch_out = figures['latch_out_setup_wns'][0]
        latch_out = None if latch_out == 'untimed' else float(latch_out)
        latch_slacks = [float(words[1]) for words in latches]
    except (ValueError, IndexError) as error:
        failures.append('%s: unread figure in %s (%s)' % (run, path, error))
        continue
    if not latches:
        failures.append('%s: no lockup latch in %s' % (run, path))
        continue
    rows.append((run, values, borrow, borrow_latch, latch_out, len(latches), min(latch_slacks)))

    if values['partitions'] != args.partitions:
        failures.append('%s: %d partitions linked, %d expected' % (run, values['partitions'], args.partitions))
    if values['unannotated'] > 0:
        failures.append('%s: %d drivers without parasitics' % (run, values['unannotated']))
    if values['setup_wns_flops'] < 0:
        failures.append('%s: setup WNS %.1f ps between registers' % (run, values['setup_wns_flops']))
    if values['hold_wns_flops'] < 0:
        failures.append('%s: hold WNS %.1f ps between registers' % (run, values['hold_wns_flops']))
    if values['hold_wns_latches'] < 0:
        failures.append('%s: hold WNS %.1f ps at the lockup latches' % (run, values['hold_wns_latches']))
    if min(latch_slacks) < 0:
        failures.append('%s: setup WNS %.1f ps at the lockup latches' % (run, min(latch_slacks)))
    if values['latch_borrow_margin'] < 0:
        failures.append('%s: a lockup latch borrows %.1f ps past its limit' % (run, -values['latch_borrow_margin']))
    if latch_out is not None and latch_out < 0:
        failures.append('%s: setup WNS %.1f ps after the lockup latches' % (run, latch_out))

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------
print('flat-timing: both levels flat, extracted parasitics, the top\'s SDC, paths between registers (ps)')
print('  %-12s %11s %11s %11s %8s %11s %11s %11s %12s' % ('run', 'setup flops', 'hold flops', 'hold latch', 'latches',
                                                         'latch setup', 'max borrow', 'borrow left', 'after latch'))
for run, values, borrow, borrow_latch, latch_out, count, latch_worst in rows:
    print('  %-12s %11.1f %11.1f %11.1f %8d %11.1f %11.1f %11.1f %12s'
          % (run, values['setup_wns_flops'], values['hold_wns_flops'], values['hold_wns_latches'], count, latch_worst,
             borrow, values['latch_borrow_margin'], 'untimed' if latch_out is None else '%.1f' % latch_out))
for run, values, borrow, borrow_latch, latch_out, count, latch_worst in rows:
    print('  %-12s most borrowed at %s' % (run, borrow_latch))
for text in failures:
    print('  miss: ' + text)
print('flat-timing: %s, %d of %d sessions read' % ('PASS' if not failures else 'FAIL', len(rows), len(args.runs)))
sys.exit(1 if failures else 0)
