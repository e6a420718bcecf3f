#!/usr/bin/env python3
# ============================================================================
# floorplan_tx_pin_west.py
# Moves a TX pin to the west edge
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the placed layout of the copy it runs in, from the project's root. The
# layout folder may be given as the argument, release 1.0's by default.

import re
import sys

PIN = "tx_valid"
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
PLACED_DEF = f"{LAYOUT}/kirtle_npa_placed.def"

with open(PLACED_DEF) as file:
    lines = file.readlines()

die_west = None
for line in lines:
    match = re.match(r"^DIEAREA \( (-?\d+) -?\d+ \)", line)
    if match:
        die_west = int(match.group(1))
        break

# The pin keeps its height and layer, and its shape is set against the
# west edge of the die.
start = next((number for number, line in enumerate(lines)
              if re.match(r"^\s*- %s \+ NET " % re.escape(PIN), line)), None)
if start is None or die_west is None:
    sys.exit(f"floorplan_tx_pin_west: no pin {PIN} or no die area in {PLACED_DEF}")

shape_west = None
for number in range(start, len(lines)):
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) -?\d+ \)", lines[number])
    if shape:
        shape_west = int(shape.group(1))
    place = re.match(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;.*)$", lines[number], re.S)
    if place and shape_west is not None:
        lines[number] = place.group(1) + str(die_west - shape_west) + place.group(3)
        break
    if number > start and lines[number].lstrip().startswith("- "):
        sys.exit(f"floorplan_tx_pin_west: pin {PIN} has no placement")

with open(PLACED_DEF, "w") as file:
    file.writelines(lines)
print(f"floorplan_tx_pin_west: {PIN} moved to x = {die_west - shape_west}")
