#!/usr/bin/env python3
# ============================================================================
# floorplan_flipped_macro.py
# Mirrors one covariance register file in the placed DEF
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the placed layout of the copy it runs in, from the project's root. The
# layout folder may be given as the argument, release 1.0's by default.

import re
import sys

MACRO = "u_cov_accum.g_macro[2].u_regfile.u_macro"
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
PLACED_DEF = f"{LAYOUT}/kirtle_npa_placed.def"

# A mirror about the macro's vertical axis keeps its box, so only the side
# that its pins face changes.
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

with open(PLACED_DEF) as file:
    lines = file.readlines()

component = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)$", re.S)
for number, line in enumerate(lines):
    match = component.match(line)
    if match and match.group(2).replace("\\", "") == MACRO:
        before, _, orientation, after = match.groups()
        lines[number] = before + MIRROR[orientation] + after
        break
else:
    sys.exit(f"floorplan_flipped_macro: {MACRO} is not in {PLACED_DEF}")

with open(PLACED_DEF, "w") as file:
    file.writelines(lines)
print(f"floorplan_flipped_macro: {MACRO} turned from {orientation} to {MIRROR[orientation]}")
