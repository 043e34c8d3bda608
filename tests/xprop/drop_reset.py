#!/usr/bin/env python3
# ==============================================================
#  drop_reset.py
#  Netlist copy with one output flop unreset
# ==============================================================
# The flop behind the given output port gets its own output, inverted, as
# its D input. It then holds its start value for ever, as a flop with no
# reset and no load would, and the output stays unknown from all-X.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--port', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = open(args.netlist).read()


def driver(net):
    pattern = re.compile(r'^ (\w+) +(\S+) *\(([^;]*?\.(Y|QN)\(' + re.escape(net) + r'\)[^;]*?)\);', re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f'drop_reset: {len(found)} drivers of {net} in {args.netlist}')
    return found[0]


# Follow buffers and inverters back to the flop
net = args.port
path = []
for step in range(8):
    assign = re.search(r'^\s*assign\s+' + re.escape(net) + r'\s*=\s*(\S+)\s*;', text, re.M)
    if assign:
        net = assign.group(1)
        continue
    gate = driver(net)
    path.append(f'{gate.group(2)} ({gate.group(1)})')
    if gate.group(1).startswith('SDFH'):
        break
    if not re.match(r'(INV|BUF|HB)', gate.group(1)):
        sys.exit(f'drop_reset: {args.port} comes from {gate.group(1)}, not from a flop through buffers')
    net = re.search(r'\.A\(([^()]*)\)', gate.group(3)).group(1).strip()
else:
    sys.exit(f'drop_reset: no flop found behind {args.port}')

output = re.search(r'\.QN\(([^()]*)\)', gate.group(3)).group(1).strip()
pins, count = re.subn(r'\.D\([^()]*\)', '.D(xprop_hold_d)', gate.group(3))
if count != 1:
    sys.exit(f'drop_reset: flop {gate.group(2)} has {count} D connections')

hold = f' wire xprop_hold_d;\n INVx1_ASAP7_75t_R xprop_hold (.A({output}),\n    .Y(xprop_hold_d));\n'
text = text[:gate.start(3)] + pins + text[gate.end(3):]
end = text.rfind('endmodule')
text = text[:end] + hold + text[end:]
open(args.out, 'w').write(text)
print(f'drop_reset: {args.port} <- {" <- ".join(path)}, D now holds the flop in {args.out}')
