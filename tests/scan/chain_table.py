#!/usr/bin/env python3
# ==============================================================
#  chain_table.py
#  Chain lengths and polarity from the scan records
# ==============================================================
# A partition entry in the top record stands for that partition's chain of
# the given index, so its length and inversions come from the partition
# record. Lockup latches pass the bit in the same cycle without inverting.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--record', required=True)
parser.add_argument('--partition-record')
parser.add_argument('--chains', type=int, default=8)
parser.add_argument('--out', required=True)
args = parser.parse_args()

entry = re.compile(r'^(\d+) (flop|lockup) (\S+)$')
partition = re.compile(r'^(\d+) partition (\S+) chain (\d+)$')
end = re.compile(r'^(\d+) end scan_out\[(\d+)\] flops (\d+) inversions (\d+)$')


def fail(message):
    sys.exit(f'chain_table: {message}')


def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'no chain record: {error}')
    chains = {}
    ended = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        where = f'{path}:{number}'
        match = entry.match(line)
        if match:
            chain = int(match.group(1))
            if chain in ended:
                fail(f'{where}: entry after the end of chain {chain}')
            chains.setdefault(chain, []).append((match.group(2), match.group(3)))
            continue
        match = partition.match(line)
        if match:
            chain = int(match.group(1))
            if chain in ended:
                fail(f'{where}: entry after the end of chain {chain}')
            chains.setdefault(chain, []).append(('partition', match.group(2), int(match.group(3))))
            continue
        match = end.match(line)
        if match:
            chain, port, flops, inversions = (int(value) for value in match.groups())
            if chain != port:
                fail(f'{where}: chain {chain} ends at scan_out[{port}]')
            if chain in ended:
                fail(f'{where}: chain {chain} ends twice')
            ended[chain] = (flops, inversions)
            continue
        fail(f'{where}: unparsed line: {line}')

    if sorted(chains) != list(range(args.chains)) or sorted(ended) != list(range(args.chains)):
        fail(f'{path}: chains {sorted(chains)}, ends {sorted(ended)}, expected 0 to {args.chains - 1}')
    for chain, (flops, inversions) in ended.items():
        listed = sum(1 for item in chains[chain] if item[0] == 'flop')
        if listed != flops or inversions != flops:
            fail(f'{path}: chain {chain} lists {listed} flops, its end line {flops} flops and {inversions} inversions')
    return chains


top = read_record(args.record)
inner = read_record(args.partition_record) if args.partition_record else None

# Length and inversions per chain
rows = []
for chain in range(args.chains):
    flops = lockups = crossings = 0
    length = inversions = 0
    for item in top[chain]:
        if item[0] == 'flop':
            flops += 1
            length += 1
            inversions += 1
        elif item[0] == 'lockup':
            lockups += 1
        else:
            if inner is None:
                fail(f'{args.record}: chain {chain} passes partition {item[1]}, but no partition record was given')
            inner_chain = inner[item[2]]
            if any(part[0] != 'flop' for part in inner_chain):
                fail(f'{args.partition_record}: chain {item[2]} holds more than flops')
            crossings += 1
            length += len(inner_chain)
            inversions += len(inner_chain)
    if lockups != crossings:
        fail(f'{args.record}: chain {chain} has {lockups} lockup latches for {crossings} partitions')
    rows.append((chain, flops, crossings, length, inversions))

with open(args.out, 'w') as out:
    out.write(f'localparam int CHAIN_COUNT = {args.chains};\n')
    out.write(f'localparam int CHAIN_LENGTH [CHAIN_COUNT] = \'{{{", ".join(str(row[3]) for row in rows)}}};\n')
    out.write(f'localparam bit CHAIN_INVERTS [CHAIN_COUNT] = \'{{{", ".join(str(row[4] % 2) for row in rows)}}};\n')

print(f'{"chain":>5} {"own flops":>9} {"partitions":>10} {"length":>7} {"inversions":>10}')
for chain, flops, crossings, length, inversions in rows:
    print(f'{chain:>5} {flops:>9} {crossings:>10} {length:>7} {inversions:>10}')
