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

# A settings file named as PATH@WORD counts only its sections whose ruled
# title begins with WORD, so that a stage reruns only on its own settings.
def section(path, word):
    lines = open(path, 'rb').read().decode().splitlines()
    kept, keep, found = [], False, False
    for number, line in enumerate(lines):
        if line.startswith('#  ') and number > 0 and lines[number - 1].startswith('# ---'):
            keep = line[3:].strip().lower().startswith(word.lower())
            found = found or keep
        elif keep:
            kept.append(line)
    if not found:
        sys.exit('stamp.py: no section %s in %s' % (word, path))
    return '\n'.join(kept).encode()


stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in inputs:
    digest.update(item.encode() + b'\0')
    path, _, word = item.partition('@')
    if word and os.path.isfile(path):
        digest.update(section(path, word))
    elif os.path.isfile(item):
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
