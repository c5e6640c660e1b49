#!/usr/bin/env python3
# ==============================================================================
# abstract_layer_open.py    Abstract with the M3 obstruction left out
# ==============================================================================
#
# Usage: abstract_layer_open.py GOOD.lef BAD.lef

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

start = lines.index("    LAYER M3 ;")
end = start + 1
while lines[end].split()[:1] == ["RECT"]:
    end += 1
del lines[start:end]
open(target, "w").write("\n".join(lines) + "\n")
