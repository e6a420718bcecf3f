#!/usr/bin/env python3
# ============================================================================
# place_cell_on_macro.py
# Places a TX flop on top of the coefficient RAM
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the placed layout of the copy it runs in, from the project's root. The
# layout folder may be given as the first argument, release 1.0's by
# default, and the macro as the second, by master or instance name, for a
# layout whose stores share one master.

import re
import sys

CELL = "u_tx.fetch_addr[0]"
MACRO = sys.argv[2] if len(sys.argv) > 2 else "fakeram7_128x64"
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
PLACED_DEF = f"{LAYOUT}/kirtle_npa_placed.def"

# Inside the macro by 20 row heights and 100 sites, so that the cell stays
# on the row grid and only the macro is under it.
OFFSET_DBU = 5400

with open(PLACED_DEF) as file:
    lines = file.readlines()

component = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$", re.S)
macro = None
cell = None
for number, line in enumerate(lines):
    match = component.match(line)
    if not match:
        continue
    if MACRO in (match.group(3), match.group(2).replace("\\", "")):
        macro = int(match.group(4)), int(match.group(5))
    elif match.group(2).replace("\\", "").startswith(CELL + "$"):
        cell = number, match
if macro is None or cell is None:
    sys.exit(f"place_cell_on_macro: {CELL} or a {MACRO} is missing from {PLACED_DEF}")

number, match = cell
name = match.group(2).replace("\\", "")
x, y = macro[0] + OFFSET_DBU, macro[1] + OFFSET_DBU
lines[number] = f"{match.group(1)}{x} {y}{match.group(6)}"

with open(PLACED_DEF, "w") as file:
    file.writelines(lines)
print(f"place_cell_on_macro: {name} placed at ({x} {y}) on the {MACRO}")
