#!/usr/bin/env python3
# ==============================================================================
# abstract_obstruction_spacing.py    Abstract whose M7 obstruction lacks its rule width
# ==============================================================================
#
# Usage: abstract_obstruction_spacing.py GOOD.lef BAD.lef
# Without DESIGNRULEWIDTH the 0.16 um obstructions ask for the wide-metal
# spacing, which the 0.096 um openings do not leave.

import sys

source, target = sys.argv[1:3]
text = open(source).read()
if "LAYER M7 DESIGNRULEWIDTH" not in text:
    sys.exit("no M7 design rule width to remove")
text = text.replace("LAYER M7 DESIGNRULEWIDTH 0.032 ;", "LAYER M7 ;")
open(target, "w").write(text)
