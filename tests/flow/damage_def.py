#!/usr/bin/env python3
# ==============================================================
#  damage_def.py
#  Placed DEF with floorplan faults, for the floorplan check
# ==============================================================
# Turns the first macro to face east (FN), moves the first signal pin to the
# north edge and swaps one scan flop back to a plain flop. The floorplan
# check must fail on all three.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die_top = re.search(r'DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)', text).group(1)


def turn_macro(match):
    return match.group(1) + ' FN ;'


text, turned = re.subn(r'^(\s+- \S+ fake\S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)) \S+ ;', turn_macro, text, count=1, flags=re.M)
if not turned:
    text, turned = re.subn(r'^(\s+- \S+ merge_engine .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)) \S+ ;', turn_macro, text, count=1, flags=re.M)

pins = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.S | re.M)
block = pins.group(1)
signal = re.search(r'^    - (?!VDD|VSS)\S+ \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;', block, re.S | re.M)
moved = block[:signal.start(1)] + '100000 ' + die_top + ' ) S ;' + block[signal.end(3) + 2:]
text = text[:pins.start(1)] + moved + text[pins.end(1):]

text, swapped = re.subn(r'^(\s+- \S+ )SDFHx(\d)_ASAP7_75t_(\w+) ', r'\1DFFHQNx\2_ASAP7_75t_\3 ', text, count=1, flags=re.M)

if not (turned and swapped):
    sys.exit('damage_def.py: nothing to damage in %s' % source)
open(target, 'w').write(text)
print('%s: macro turned, pin moved north, one flop unscanned' % target)
