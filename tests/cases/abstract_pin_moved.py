#!/usr/bin/env python3
# ==============================================================================
# abstract_pin_moved.py    Abstract with one pin moved and one left out
# ==============================================================================
#
# Usage: abstract_pin_moved.py GOOD.lef BAD.lef
# Moves eg_valid one M5 track east and drops the PIN block of irq.

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

result = []
pin = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if pin == "irq":
        if words[:1] == ["END"] and words[1:] == ["irq"]:
            pin = None
        continue
    if pin == "eg_valid" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        line = f"        RECT  {x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f} ;"
    result.append(line)

if len(result) == len(lines):
    sys.exit("pin irq not found")
open(target, "w").write("\n".join(result) + "\n")
