#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the standard cells' layouts, in KLayout's Python module."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
parser.add_argument("--empty", action="append", default=[], help="macros that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so they are given here in full.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no top cell {args.top} in {args.def_file}")

# Library cells come from their own layouts: empty the abstracts from LEF, keep the DEF's vias
library = set()
for path in args.gds:
    names = db.Layout()
    names.read(path)
    library.update(cell.name for cell in names.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in library or cell.name in args.empty):
        cell.clear()

read = db.LoadLayoutOptions()
read.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.gds:
    layout.read(path, read)

# Library cells that the design doesn't use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in args.empty:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(missing))}")

# The DEF's ports land on the pin purpose (251) alone; they are drawn on the metal too, so that
# the wires of a parent that end on them meet real metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or info.layer < 19 or info.layer > 90:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(args.out)
print(f"gds_merge: {args.out}, {layout.cells()} cells, {copied} pin shapes drawn, empty macros: {' '.join(args.empty)}")
