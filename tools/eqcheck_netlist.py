#!/usr/bin/env python3
# ==============================================================================
# eqcheck_netlist.py    Netlist copy without given output ports
# ==============================================================================
#
# Usage: eqcheck_netlist.py IN.v OUT.v PORT..
# Each port leaves the module's port list and becomes an inner wire, since
# eqcheck compares only the outputs that both designs have.

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

head_start = text.index("module ")
head_end = text.index(");", head_start)
names = [name.strip() for name in text[text.index("(", head_start) + 1:head_end].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"ports not in the netlist: {' '.join(missing)}")
kept = [name for name in names if name not in ports]
head = text[head_start:text.index("(", head_start) + 1] + ",\n    ".join(kept)
text = text[:head_start] + head + text[head_end:]

for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

open(target, "w").write(text)
