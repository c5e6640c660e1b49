#!/usr/bin/env python3
# ==============================================================================
# masks_moved_base.py    Layout with one gate moved in one cell
# ==============================================================================
#
# Usage: masks_moved_base.py GOOD.gds BAD.gds
# The logic cell placed nearest the middle of the block is copied, one
# Gate shape of the copy is moved 12 nm east, and that one placement takes
# the copy, so the flattened Gate layer differs at one place only.

import sys

import klayout.db as db

GATE  = (7, 0)
SHIFT = 0.012
FILL  = ("TAPCELL", "FILLER", "DECAP")

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
gate = layout.find_layer(*GATE)

middle = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if not instance.is_regular_array() and not instance.cell.name.startswith(FILL)
              and not instance.cell.shapes(gate).is_empty()]
instance = min(candidates, key=lambda item: (item.bbox().center().distance(middle), item.cell.name))

copy = layout.cell(layout.add_cell(instance.cell.name + "_MOVED"))
copy.copy_shapes(instance.cell)
copy.copy_instances(instance.cell)
shape = min(copy.shapes(gate).each(), key=lambda item: (item.bbox().left, item.bbox().bottom))
shape.transform(db.Trans(round(SHIFT / layout.dbu), 0))
instance.cell_index = copy.cell_index()

layout.write(target)
print(f"moved one Gate shape of {instance.cell.name} at {instance.dbbox().center()} by {SHIFT} um")
