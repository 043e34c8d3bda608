#!/usr/bin/env python3
# ==============================================================
#  gds.py
#  GDS of a routed level from its DEF
# ==============================================================
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--tech', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--gds', nargs='+', required=True)
parser.add_argument('--black-box', nargs='*', default=[])
parser.add_argument('--out', required=True)
args = parser.parse_args()

# --------------------------------------------------------------
#  DEF with the platform's layer map
# --------------------------------------------------------------
# The LEFs are named by absolute path: the layer map's own path counts from
# the DEF's folder, and a GDS streamed without them loses its vias.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------
#  Cell layouts
# --------------------------------------------------------------
# Every LEF macro is emptied and marked as a ghost, so that the kit's and the
# partition's GDS fill it and the cells stay instances. Via cells keep the
# shapes that the DEF gave them.
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == 'MACRO':
                macros.add(words[1])
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

# A via cell of this DEF can share its name with a different via of a
# partition's GDS (VIA_VIA45_1_2_58_58 did), and the merge would then draw
# the partition with this level's via. Such cells take the level's name.
incoming = set()
for path in args.gds:
    other = db.Layout()
    other.read(path)
    incoming.update(cell.name for cell in other.each_cell())
for cell in layout.each_cell():
    if cell.name in incoming and cell.name not in macros and cell.cell_index() != top.cell_index():
        cell.name = '%s_%s' % (top.name, cell.name)

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() and cell.name not in args.black_box]
if missing:
    sys.exit('gds.py: no layout for %s' % ', '.join(sorted(missing)))

# SRAMs have no layout, so they are written as empty cells
for name in args.black_box:
    if layout.has_cell(name):
        layout.cell(name).ghost_cell = False

# --------------------------------------------------------------
#  Pins
# --------------------------------------------------------------
# Pin shapes sit on datatype 251 only. A copy on the drawn metal lets the
# trace from the label reach the wire, even where the wire stops short of
# the full pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(metal).insert(shapes)
    copied += shapes.size()

# The kit's GDS brings every library cell, and only the design's tree is written
save = db.SaveLayoutOptions()
save.clear_cells()
save.add_cell(top.cell_index())

# No write time in the header, so that the same layout gives the same file
save.gds2_write_timestamps = False
layout.write(args.out, save)
print('gds.py: %s, top %s, %d cells, %d pin shapes copied, black boxes: %s'
      % (args.out, top.name, layout.cells(), copied, ' '.join(args.black_box) or 'none'))
