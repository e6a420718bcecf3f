#!/usr/bin/env python3
# ============================================================================
# pin_order_swap.py
# Swaps two RX data pins in a built pin file
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the built pin file of the copy it runs in, from the project's root. Two
# neighbouring pins of lane 0 trade ports, so their places stay on the edge
# and only the order changes.

import sys

PINS = sys.argv[1] if len(sys.argv) > 1 else "build/compact/handoff/kirtle_npa_pins.txt"
FIRST, SECOND = "rx0_data[3]", "rx0_data[4]"

with open(PINS) as file:
    lines = file.readlines()

rows = {}
for number, line in enumerate(lines):
    words = line.split()
    if not line.startswith("#") and len(words) == 7 and words[2] in (FIRST, SECOND):
        rows[words[2]] = number
if len(rows) != 2:
    sys.exit(f"pin_order_swap: {FIRST} and {SECOND} are not both in {PINS}")

first, second = rows[FIRST], rows[SECOND]
lines[first] = lines[first].replace(FIRST, SECOND.ljust(len(FIRST)), 1)
lines[second] = lines[second].replace(SECOND, FIRST.ljust(len(SECOND)), 1)

with open(PINS, "w") as file:
    file.writelines(lines)
print(f"pin_order_swap: {FIRST} and {SECOND} traded places in {PINS}")
