#!/usr/bin/env python3
# ==============================================================================
# masks_moved_m5.py    Layout with one M5 wire moved
# ==============================================================================
#
# Usage: masks_moved_m5.py GOOD.gds BAD.gds
# The longest M5 shape of the top cell is moved 0.1 um east.

import sys

import klayout.db as db

M5    = (50, 0)
SHIFT = 0.1

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
wires = top.shapes(layout.find_layer(*M5))
if wires.is_empty():
    sys.exit(f"{source}: no M5 shape in the top cell")

shape = max(wires.each(), key=lambda item: (item.bbox().width() + item.bbox().height(), -item.bbox().left, -item.bbox().bottom))
before = shape.dbbox()
shape.transform(db.Trans(round(SHIFT / layout.dbu), 0))

layout.write(target)
print(f"moved the M5 shape at {before} by {SHIFT} um")
