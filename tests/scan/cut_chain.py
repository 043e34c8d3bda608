#!/usr/bin/env python3
# ==============================================================
#  cut_chain.py
#  Netlist copy with one scan chain link cut
# ==============================================================
# The scan input of the flop in the middle of one chain is left open, so
# the bits behind it are lost and the shift check must fail.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--record', required=True)
parser.add_argument('--chain', type=int, default=3)
parser.add_argument('--out', required=True)
args = parser.parse_args()

flops = []
for line in open(args.record):
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(args.chain) and fields[1] == 'flop':
        flops.append(fields[2])
if not flops:
    sys.exit(f'cut_chain: no flop of chain {args.chain} in {args.record}')

# The record escapes brackets, the netlist escapes the whole name
name = flops[len(flops) // 2].replace('\\[', '[').replace('\\]', ']')
if not re.fullmatch(r'[A-Za-z_]\w*', name):
    name = '\\' + name + ' '
text = open(args.netlist).read()
instance = re.compile(r'^ (SDFH\w+) +' + re.escape(name) + r' *\(([^;]*?)\);', re.M)
match = instance.search(text)
if match is None:
    sys.exit(f'cut_chain: flop {name.strip()} not found in {args.netlist}')
pins, count = re.subn(r'\.SI\([^()]*\)', '.SI()', match.group(2))
if count != 1:
    sys.exit(f'cut_chain: flop {name.strip()} has {count} SI connections')

text = text[:match.start(2)] + pins + text[match.end(2):]
open(args.out, 'w').write(text)
print(f'cut_chain: SI of {name.strip()} (chain {args.chain}, flop {len(flops) // 2} of {len(flops)}) left open in {args.out}')
