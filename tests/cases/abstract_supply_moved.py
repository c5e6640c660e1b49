#!/usr/bin/env python3
# ==============================================================================
# abstract_supply_moved.py    Abstract with one VSS strap moved
# ==============================================================================
#
# Usage: abstract_supply_moved.py GOOD.lef BAD.lef
# Moves the first M9 rectangle of VSS 2 um east, as a changed grid would.

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

start = lines.index("  PIN VSS")
index = next(index for index in range(start, len(lines)) if lines[index].split()[:1] == ["RECT"])
x1, y1, x2, y2 = (float(value) for value in lines[index].split()[1:5])
lines[index] = f"        RECT  {x1 + 2:.3f} {y1:.3f} {x2 + 2:.3f} {y2:.3f} ;"
open(target, "w").write("\n".join(lines) + "\n")
