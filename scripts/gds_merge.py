# ==============================================================================
# gds_merge.py    Routed DEF and cell layouts merged into one GDS
# ==============================================================================
#
# Run by KLayout in batch mode with -rd for: def_file, gds_file, tech_file,
# lef_files and cell_gds (space-separated lists), top, allow_empty (regular
# expression of cells that have no layout).

import re
import sys

import pya

lef_list = lef_files.split()
gds_list = cell_gds.split()

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# LEF paths are given whole, since the technology file counts its own from
# the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The cells read from LEF are abstracts: empty them, then fill them from GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_list:
    layout.read(path)

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

# The DEF's pin shapes land on the pin datatype only. Each is copied to the
# drawn metal too, so that wires of the next level reach metal at the edge.
pin_datatype = 251
drawn_datatype = 0
copied = 0
top_cell = layout.cell(top_index)
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(pya.LayerInfo(info.layer, drawn_datatype))
    for shape in top_cell.shapes(source).each():
        top_cell.shapes(target).insert(shape)
        copied += 1
print(f"block pin shapes copied to the drawn layers: {copied}")

# ------------------------------------------------------------------------------
# Top cell alone, and its check
# ------------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"no layout, allowed: {cell.name}")
        else:
            print(f"ERROR no layout for cell {cell.name}")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)
print(f"wrote {gds_file}")
if errors:
    sys.exit(1)
