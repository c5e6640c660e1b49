# ==============================================================================
# paths_shifted_signoff.py    Sign-off reports with one slack moved 5 ps
# ==============================================================================
#
# Usage: paths_shifted_signoff.py SIGNOFF SCRATCH

import os
import re
import shutil
import sys

signoff, scratch = sys.argv[1:3]
shutil.rmtree(scratch, ignore_errors=True)
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        source = os.path.join(signoff, "timing", mode, corner)
        target = os.path.join(scratch, "timing", mode, corner)
        os.makedirs(target)
        for name in ("setup.rpt", "hold.rpt", "effective.sdc"):
            shutil.copy(os.path.join(source, name), target)

# The worst setup slack of func at SS reads 5 ps better than it is.
path = os.path.join(scratch, "timing", "func", "SS", "setup.rpt")
text = open(path).read()
slacks = re.findall(r"^\s*(-?[0-9.]+)\s+slack \(MET\)", text, re.M)
worst = min(slacks, key=float)
text = re.sub(rf"^(\s*){re.escape(worst)}(\s+slack \(MET\))",
              lambda match: f"{match.group(1)}{float(worst) + 0.005:.4f}{match.group(2)}", text, flags=re.M)
open(path, "w").write(text)
