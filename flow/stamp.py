#!/usr/bin/env python3
# ==============================================================
#  stamp.py
#  Content hash of a stage's inputs
# ==============================================================
# Rewrites the stamp only when the hash changes, so make redoes a stage on
# new content and never on a new date alone.
import hashlib
import os
import sys

stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in inputs:
    digest.update(item.encode() + b'\0')
    if os.path.isfile(item):
        with open(item, 'rb') as source:
            for block in iter(lambda: source.read(1 << 20), b''):
                digest.update(block)
    elif not item.startswith('--'):
        sys.exit('stamp.py: missing input %s' % item)
text = digest.hexdigest() + '\n'

old = open(stamp).read() if os.path.exists(stamp) else ''
if old != text:
    os.makedirs(os.path.dirname(stamp) or '.', exist_ok=True)
    with open(stamp, 'w') as out:
        out.write(text)
