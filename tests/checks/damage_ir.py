#!/usr/bin/env python3
# ==============================================================
#  damage_ir.py
#  Pin voltage copies with one starved clock buffer
# ==============================================================
# The first clock buffer of the tree (named clkbuf_) gets a VDD pin
# voltage 3% of the supply low, ten times the partition's clock-cell
# limit. Every other pin keeps the sign-off run's voltage.
import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--ir', required=True, help="the sign-off run's IR folder")
parser.add_argument('--out', required=True)
parser.add_argument('--supply', type=float, default=0.7)
args = parser.parse_args()

source = Path(args.ir)
if not (source / 'VDD.voltage.csv').is_file() or not (source / 'VSS.voltage.csv').is_file():
    sys.exit('damage_ir.py: no VDD and VSS voltage files in %s' % source)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
shutil.copy(source / 'VSS.voltage.csv', out / 'VSS.voltage.csv')

damaged = None
with open(source / 'VDD.voltage.csv') as original, open(out / 'VDD.voltage.csv', 'w') as copy:
    header = original.readline()
    copy.write(header)
    for line in original:
        fields = line.rstrip('\n').split(',')
        if damaged is None and fields[0].startswith('clkbuf_'):
            fields[-1] = '%.6f' % (args.supply * 0.97)
            damaged = fields[0]
            line = ','.join(fields) + '\n'
        copy.write(line)

if damaged is None:
    sys.exit('damage_ir.py: no clock buffer in %s' % source)
(out / 'damaged.txt').write_text(damaged + '\n')
print('%s: VDD at %s set to %.4f V' % (out, damaged, args.supply * 0.97))
