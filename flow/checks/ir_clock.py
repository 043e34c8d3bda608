#!/usr/bin/env python3
# ==============================================================
#  ir_clock.py
#  Static IR drop at clock cells and partition pins
# ==============================================================
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--def', dest='def_file', required=True, help='final DEF, for the clock nets')
parser.add_argument('--ir', required=True, help='folder of the per-pin voltage files')
parser.add_argument('--limit', type=float, required=True, help='percent of the supply, each rail')
parser.add_argument('--supply', type=float, required=True, help='V')
parser.add_argument('--partition-cell', help='hardened partition, whose supply pins are judged too')
parser.add_argument('--pin-loads', help='name prefix of the load cells that stand on the partition pins')
parser.add_argument('--rail-limit', type=float, help='percent of the supply for every cell, each rail')
args = parser.parse_args()

failures = []


def fail(text):
    print('  miss: ' + text)
    failures.append(text)


def finish():
    print('ir-clock: %s %s, clock cells and partition pins within %.1f%% of %.3f V each rail%s'
          % ('PASS' if not failures else 'FAIL', args.level, args.limit, args.supply,
             ', every cell within %.1f%%' % args.rail_limit if args.rail_limit is not None else ''))
    sys.exit(1 if failures else 0)


print('ir-clock: %s, %s' % (args.level, args.ir))
folder = Path(args.ir)
if not folder.is_dir():
    fail('no IR folder %s (the sign-off run wrote none)' % folder)
    finish()

# --------------------------------------------------------------
#  Clock cells from the final DEF
# --------------------------------------------------------------
# Buffers, inverters and clock gates on clock nets. Registers and macros
# only sink the clock there.
SINK = re.compile(r'^(SDF|DFF|DLL|DHL|ASYNC)')
KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')

masters = {}
clock_cells = set()
supplies = {}
section, statement = None, ''
for line in open(args.def_file):
    if line.startswith(('COMPONENTS ', 'SPECIALNETS ', 'NETS ')):
        section = line.split()[0]
        continue
    if line.startswith('END '):
        section = None
        continue
    if section is None:
        continue
    # Wires of a net follow its connections, and only the connections are read
    if not statement.endswith('\n\n'):
        if section != 'COMPONENTS' and line.lstrip().startswith(('+ ROUTED', '+ FIXED', '+ COVER', '+ SHIELD', 'NEW ')):
            statement += '\n'
        else:
            statement += line
    if not line.rstrip().endswith(';'):
        continue
    words = statement.split()
    if section == 'COMPONENTS' and len(words) > 2:
        masters[words[1].replace('\\', '')] = words[2]
    elif section == 'SPECIALNETS' and len(words) > 1:
        use = re.search(r'\+ USE (POWER|GROUND)', statement)
        if use:
            supplies[words[1]] = use.group(1)
    elif section == 'NETS' and '+ USE CLOCK' in statement:
        for instance, _ in re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0]):
            instance = instance.replace('\\', '')
            master = masters.get(instance, '')
            if instance != 'PIN' and KIT_CELL.search(master) and not SINK.match(master):
                clock_cells.add(instance)
    statement = ''

partitions = {name for name, master in masters.items() if master == args.partition_cell}
if not clock_cells:
    fail('no clock buffer, inverter or gate found on the clock nets of %s' % args.def_file)
if not supplies:
    fail('no supply net found in %s' % args.def_file)
if args.partition_cell and not partitions:
    fail('no %s instance found in %s' % (args.partition_cell, args.def_file))
kinds = defaultdict(int)
for instance in clock_cells:
    kinds[re.sub(r'x\w+$', '', masters[instance])] += 1
print('  clock cells: %d (%s)' % (len(clock_cells), ', '.join('%d %s' % (count, kind) for kind, count in sorted(kinds.items()))))


# --------------------------------------------------------------
#  Pin voltages
# --------------------------------------------------------------
def read_voltages(path):
    # worst voltage of each instance on this net: lowest on a power net, highest on a ground net
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        fields = {name.strip().lower(): name for name in reader.fieldnames or []}
        instance_key = next((fields[name] for name in ('instance', 'inst', 'cell') if name in fields), None)
        pin_key = next((fields[name] for name in ('terminal', 'pin', 'iterm') if name in fields), None)
        volt_key = next((fields[name] for name in ('voltage', 'voltage_v', 'volts', 'v') if name in fields), None)
        if volt_key is None or (instance_key is None and pin_key is None):
            raise SystemExit('ir-clock: FAIL %s: unread header %s' % (path, reader.fieldnames))
        found = defaultdict(list)
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[volt_key])
            except (TypeError, ValueError):
                raise SystemExit('ir-clock: FAIL %s: line %d unread' % (path, number))
            if instance_key:
                instance = row[instance_key]
            else:
                instance = row[pin_key].rsplit('/', 1)[0] if '/' in row[pin_key] else row[pin_key]
            found[instance.replace('\\', '')].append(volts)
        return found


header = '  %-5s %-6s %-26s %7s %9s %9s %7s  %s'
print(header % ('net', 'rail', 'group', 'pins', 'worst mV', 'worst %', 'limit', 'at'))
for net, use in sorted(supplies.items()):
    path = folder / ('%s.voltage.csv' % net)
    if not path.is_file():
        fail('no voltage file %s for supply %s' % (path, net))
        continue
    voltages = read_voltages(path)
    ground = use == 'GROUND'

    def offset(instance):
        values = voltages[instance]
        return max(values) if ground else args.supply - min(values)

    groups = [('clock cells', sorted(clock_cells), args.limit)]
    if args.pin_loads:
        loads = sorted(name for name in voltages if name.startswith(args.pin_loads))
        if not loads:
            fail('%s: no load cell named %s* in %s' % (net, args.pin_loads, path))
        groups.append(('partition supply pins', loads, args.limit))
    elif partitions:
        groups.append(('partition supply pins', sorted(partitions), args.limit))
    if args.rail_limit is not None:
        # A partition's own entry marks the node where the solver would have
        # put its whole current, so it is left out where load cells stand in.
        cells = sorted(name for name in voltages if not (args.pin_loads and name in partitions))
        groups.append(('every cell', cells, args.rail_limit))
    for label, members, limit in groups:
        missing = [instance for instance in members if instance not in voltages]
        if missing:
            fail('%s: %d %s have no voltage, such as %s' % (net, len(missing), label, missing[0]))
        present = [instance for instance in members if instance in voltages]
        if not present:
            continue
        worst = max(present, key=offset)
        percent = 100.0 * offset(worst) / args.supply
        print(header % (net, 'rise' if ground else 'drop', label, len(present), '%.2f' % (1000 * offset(worst)),
                        '%.3f' % percent, '%.1f%%' % limit, worst))
        over = [instance for instance in present if 100.0 * offset(instance) / args.supply > limit]
        if over:
            fail('%s: %d %s over %.1f%%, worst %s at %.3f%%' % (net, len(over), label, limit, worst, percent))

finish()
