#!/usr/bin/env python3
# ==============================================================
#  slack_split.py
#  Setup slack by endpoint kind from the sign-off reports
# ==============================================================
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--run', required=True, help='sign-off output folder of one level')
parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
parser.add_argument('--corners', nargs='+', default=['SS', 'TT', 'FF'])
args = parser.parse_args()

KINDS = ('flop', 'partition pin', 'output port', 'latch')
PARTITION_PIN = re.compile(r'^u_engine\d+/')
ENDPOINT = re.compile(r'^Endpoint: (\S+) \((.*)\)')
BORROW = re.compile(r'^actual time borrow\s+([-0-9.]+)')


def stop(text):
    print('slack-split: ' + text)
    sys.exit(1)


def endpoint_slacks(path):
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('slack\t'):
            continue
        words = line.split('\t')
        if len(words) != 7:
            stop('%s:%d: unread slack row' % (path, number))
        side, check, slack, end, start = words[1], words[2], float(words[4]), words[5], words[6]
        if side != 'max':
            continue
        if check == 'latch setup':
            kind = 'latch'
        elif check == 'output setup':
            kind = 'output port'
        elif check == 'setup':
            kind = 'partition pin' if PARTITION_PIN.match(end) else 'flop'
        else:
            stop('%s:%d: unknown check %s' % (path, number, check))
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, end, start)
    if not worst:
        stop('%s: no setup slack read' % path)
    return worst


def latch_borrows(path):
    borrows, endpoint, latch = [], None, False
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line)
        if match:
            endpoint, latch = match.group(1), 'latch' in match.group(2)
            continue
        match = BORROW.match(line)
        if match and latch:
            borrows.append((float(match.group(1)), endpoint))
    return borrows


rows = []
for mode in args.modes:
    for corner in args.corners:
        folder = Path(args.run) / 'timing' / mode / corner
        table, report = folder / 'sta.tsv', folder / 'setup.rpt'
        for path in (table, report):
            if not path.is_file():
                stop('no %s' % path)
        worst = endpoint_slacks(table)
        borrows = latch_borrows(report)
        rows.append((mode, corner, worst, borrows))

print('slack-split: worst setup slack by endpoint kind, from %s (ps)' % args.run)
print('  %-6s %-6s %10s %14s %12s %14s %10s %12s %8s' % ('mode', 'corner', 'flops', 'partition pins', 'output ports',
                                                     'all but latch', 'latches', 'most borrow', 'listed'))
for mode, corner, worst, borrows in rows:
    cells = []
    for kind in KINDS:
        cells.append('%.1f' % (worst[kind][0] * 1000) if kind in worst else '-')
    others = [worst[kind][0] for kind in KINDS[:3] if kind in worst]
    most = max(borrows)[0] * 1000 if borrows else None
    print('  %-6s %-6s %10s %14s %12s %14.1f %10s %12s %8d'
          % (mode, corner, cells[0], cells[1], cells[2], min(others) * 1000, cells[3],
             '-' if most is None else '%.1f' % most, len(borrows)))
for mode, corner, worst, borrows in rows:
    for kind in KINDS:
        if kind in worst:
            slack, end, start = worst[kind]
            print('  %-6s %-6s %-14s %8.1f  %s <- %s' % (mode, corner, kind, slack * 1000, end, start))
    if borrows:
        amount, endpoint = max(borrows)
        print('  %-6s %-6s %-14s %8.1f  borrowed at %s, most of the %d latch paths that the report lists'
              % (mode, corner, 'latch borrow', amount * 1000, endpoint, len(borrows)))
