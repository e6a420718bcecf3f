#!/usr/bin/env python3
# ============================================================================
# floorplan_narrow_channel.py
# Narrows one covariance channel in the placed DEF
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the placed layout of the copy it runs in, from the project's root. The
# layout folder may be given as the argument, the compact outline's by
# default.

import re
import sys

# The east macro of the second pair moves west by four sites (0.216 um),
# which leaves the compact outline's channel 0.1 um under the tapped row and
# halos. A layout with wider channels gives its own shift in nm.
MACRO = "u_cov_accum.g_macro[3].u_regfile.u_macro"
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/compact/flow"
SHIFT = int(sys.argv[2]) if len(sys.argv) > 2 else 216
PLACED_DEF = f"{LAYOUT}/kirtle_npa_placed.def"

with open(PLACED_DEF) as file:
    lines = file.readlines()

component = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;.*)$", re.S)
for number, line in enumerate(lines):
    match = component.match(line)
    if match and match.group(2).replace("\\", "") == MACRO:
        before, _, x, after = match.groups()
        lines[number] = before + str(int(x) - SHIFT) + after
        break
else:
    sys.exit(f"floorplan_narrow_channel: {MACRO} is not in {PLACED_DEF}")

with open(PLACED_DEF, "w") as file:
    file.writelines(lines)
print(f"floorplan_narrow_channel: {MACRO} moved from x {x} to {int(x) - SHIFT}")
