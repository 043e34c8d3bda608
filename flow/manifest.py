#!/usr/bin/env python3
# ==============================================================
#  manifest.py
#  Hand-off manifest of one level
# ==============================================================
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--dir', required=True, help='hand-off folder of the level')
args = parser.parse_args()

folder = Path(args.dir)
level = args.level

# What each file is, and the flow stage that made it
KINDS = [
    ('%s.odb' % level,          'routed database', '6_final, after the ECO stage'),
    ('%s.def' % level,          'routed DEF', '6_final, after the ECO stage'),
    ('%s.gds' % level,          'GDS', '6_final, merged with the cells and macros'),
    ('%s.v' % level,            'netlist', '6_final'),
    ('%s.lef' % level,          'abstract', 'view session of 6_final, slow corner'),
]
for corner in ('slow', 'fast', 'typical'):
    KINDS.append(('%s_%s.lib' % (level, corner), 'timing view', 'view session of 6_final, %s corner' % corner))
    KINDS.append(('%s_%s.spef' % (level, corner), 'parasitics', 'view session of 6_final, %s corner' % corner))
for mode in ('func', 'shift'):
    single = folder / ('%s.%s.sdc' % (level, mode))
    if single.is_file():
        KINDS.append((single.name, 'constraints, %s mode' % mode, 'port sessions of 6_final, every corner'))
    else:
        for corner in ('slow', 'fast', 'typical'):
            KINDS.append(('%s.%s.%s.sdc' % (level, mode, corner), 'constraints, %s mode' % mode,
                          'port sessions of 6_final, %s corner' % corner))


def git(*words):
    return subprocess.run(['git'] + list(words), capture_output=True, text=True, check=True).stdout.strip()


commit = git('rev-parse', 'HEAD')
changed = git('status', '--porcelain', '--untracked-files=no')
source = commit + (' with uncommitted changes' if changed else '')

missing = [name for name, _, _ in KINDS if not (folder / name).is_file()]
if missing:
    sys.exit('manifest: missing in %s: %s' % (folder, ', '.join(missing)))
known = {name for name, _, _ in KINDS}
extra = sorted(path.name for path in folder.iterdir()
               if path.is_file() and path.suffix in ('.odb', '.def', '.gds', '.v', '.lef', '.lib', '.spef', '.sdc')
               and path.name not in known)
if extra:
    sys.exit('manifest: files of no known kind in %s: %s' % (folder, ', '.join(extra)))

print('# Hand-off of %s, built from commit %s' % (level, source))
print('# %-64s  %-24s  %-26s  %s' % ('sha256', 'file', 'kind', 'stage'))
for name, kind, stage in KINDS:
    digest = hashlib.sha256()
    with open(folder / name, 'rb') as source_file:
        for block in iter(lambda: source_file.read(1 << 20), b''):
            digest.update(block)
    print('%-66s  %-24s  %-26s  %s' % (digest.hexdigest(), name, kind, stage))
