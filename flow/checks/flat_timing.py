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

KEYS = ('partitions', 'setup_wns', 'setup_tns', 'hold_wns', 'hold_tns', 'setup_wns_registers', 'hold_wns_registers',
        'endpoints', 'unannotated')

failures = []
rows = []
for run in args.runs:
    path = Path(args.dir) / ('%s.figures' % run)
    if not path.is_file():
        failures.append('%s: no figures at %s' % (run, path))
        continue
    figures = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    missing = [key for key in KEYS if key not in figures]
    if missing:
        failures.append('%s: %s not in %s' % (run, ', '.join(missing), path))
        continue
    try:
        values = {key: float(figures[key]) for key in KEYS}
    except ValueError as error:
        failures.append('%s: unread figure in %s (%s)' % (run, path, error))
        continue
    rows.append((run, values))

    if values['partitions'] != args.partitions:
        failures.append('%s: %d partitions linked, %d expected' % (run, values['partitions'], args.partitions))
    if values['unannotated'] > 0:
        failures.append('%s: %d drivers without parasitics' % (run, values['unannotated']))
    # The port budgets count from the register nearest the mean clock arrival.
    # Flat, that mean takes in every partition register and moves 30 to 50 ps
    # away from the one that the top's own run uses, so ports are judged
    # there and only paths between registers here.
    if values['setup_wns_registers'] < 0:
        failures.append('%s: setup WNS %.1f ps between registers' % (run, values['setup_wns_registers']))
    if values['hold_wns_registers'] < 0:
        failures.append('%s: hold WNS %.1f ps between registers' % (run, values['hold_wns_registers']))

# --------------------------------------------------------------
#  Report
# --------------------------------------------------------------
print('flat-timing: both levels flat, extracted parasitics, the top\'s SDC (ps, ns); WNS and TNS with ports, for information')
print('  %-12s %10s %10s %10s %10s %14s %14s %12s' % ('run', 'setup WNS', 'setup TNS', 'hold WNS', 'hold TNS',
                                                     'setup reg-reg', 'hold reg-reg', 'unannotated'))
for run, values in rows:
    print('  %-12s %10.1f %10.3f %10.1f %10.3f %14.1f %14.1f %12d'
          % (run, values['setup_wns'], values['setup_tns'] / 1000.0, values['hold_wns'], values['hold_tns'] / 1000.0,
             values['setup_wns_registers'], values['hold_wns_registers'], values['unannotated']))
for text in failures:
    print('  miss: ' + text)
print('flat-timing: %s, %d of %d sessions read' % ('PASS' if not failures else 'FAIL', len(rows), len(args.runs)))
sys.exit(1 if failures else 0)
