#!/usr/bin/env python3
# ==============================================================================
# abstract_track_blocked.py    Abstract with one reserved M7 track obstructed
# ==============================================================================
#
# Usage: abstract_track_blocked.py GOOD.lef BAD.lef
# Bridges the middle opening of the M7 obstruction with a 2 um rectangle.

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["LAYER", "M7"])
rects = []
for line in lines[start + 1:]:
    words = line.split()
    if words[:1] != ["RECT"]:
        break
    rects.append([float(value) for value in words[1:5]])
rects.sort()
left, right = rects[len(rects) // 2 - 1], rects[len(rects) // 2]
middle = (left[1] + left[3]) / 2

bridge = f"     RECT  {left[2] - 0.01:.3f} {middle:.3f} {right[0] + 0.01:.3f} {middle + 2:.3f} ;"
lines.insert(start + 1, bridge)
open(target, "w").write("\n".join(lines) + "\n")
