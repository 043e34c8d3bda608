#!/usr/bin/env python3
# ==============================================================
#  clock_skew.py
#  Skew and insertion delay from the flat sessions
# ==============================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--dir', required=True, help='folder of the flat sessions')
parser.add_argument('--runs', nargs='+', required=True, help='MODE_CORNER of each session')
parser.add_argument('--partition-limit', type=float, default=60.0, help='ps')
parser.add_argument('--hierarchy-limit', type=float, default=120.0, help='ps')
parser.add_argument('--partitions', type=int, default=6)
args = parser.parse_args()

# Lockup latches bridge the skew between levels in the scan chains by design,
# so they are no sinks of the balanced tree.
LOCKUP = re.compile(r'^DLL')
PARTITION = re.compile(r'^(u_engine\d+)/')

failures = []
print('clock-skew: late arrival of the rising edge at every flop clock pin, max minus min (ps)')
print('  %-12s %-8s %-12s %8s %8s %8s %8s %6s' % ('run', 'clock', 'group', 'pins', 'min', 'max', 'skew', 'limit'))
for run in args.runs:
    path = Path(args.dir) / ('%s.arrivals' % run)
    if not path.is_file():
        failures.append('%s: no arrivals at %s' % (run, path))
        continue

    groups = defaultdict(list)
    lockups = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            failures.append('%s: line %d of %s unread' % (run, number, path))
            break
        clock, pin, master, arrival = words
        if LOCKUP.match(master):
            lockups += 1
            continue
        try:
            arrival = float(arrival)
        except ValueError:
            failures.append('%s: pin %s has no arrival (%s)' % (run, pin, arrival))
            continue
        match = PARTITION.match(pin)
        groups[(clock, match.group(1) if match else 'top')].append(arrival)
        groups[(clock, 'hierarchy')].append(arrival)

    partitions = {group for _, group in groups if group.startswith('u_engine')}
    if len(partitions) != args.partitions:
        failures.append('%s: registers of %d partitions found, %d expected' % (run, len(partitions), args.partitions))

    for (clock, group), arrivals in sorted(groups.items()):
        skew = max(arrivals) - min(arrivals)
        limit = args.partition_limit if group.startswith('u_engine') else args.hierarchy_limit
        if group == 'top':
            limit = None
        print('  %-12s %-8s %-12s %8d %8.1f %8.1f %8.1f %6s' % (run, clock, group, len(arrivals), min(arrivals),
                                                               max(arrivals), skew, '%.0f' % limit if limit else '--'))
        if limit is not None and skew > limit:
            failures.append('%s: %s skew %.1f ps in %s, over %.0f ps' % (run, clock, skew, group, limit))
    print('  %-12s %d lockup latches left out' % (run, lockups))

for text in failures:
    print('  miss: ' + text)
print('clock-skew: %s, %d sessions' % ('PASS' if not failures else 'FAIL', len(args.runs)))
sys.exit(1 if failures else 0)
