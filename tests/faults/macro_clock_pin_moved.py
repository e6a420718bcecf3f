#!/usr/bin/env python3
# ============================================================================
# macro_clock_pin_moved.py
# Moves one macro clock pin onto another clock net
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the routed DEF given as the first argument, in the copy it runs in: the
# write clock pin of covariance macro 6 leaves the net that it shares with
# the read clock pin and joins the next clock net of the DEF. Only the
# connection moves, not the wires.

import os
import re
import sys

DEF_FILE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/kirtle_npa_routed.def"
INSTANCE = r"u_cov_accum.g_macro\[6\].u_regfile.u_macro"
PIN = "wclk"

with open(DEF_FILE) as file:
    text = file.read()

nets_start = text.find("\nNETS ")
nets_end = text.find("\nEND NETS", nets_start)
if nets_start < 0 or nets_end < 0:
    sys.exit(f"macro_clock_pin_moved: no NETS section in {DEF_FILE}")

# Net statements, each from its '- ' to its ';'
statement = re.compile(r"\n    - (\S+) (.*?);", re.S)
connection = f"( {INSTANCE} {PIN} )"
source = None
target = None
for match in statement.finditer(text, nets_start, nets_end):
    body = match.group(2)
    if connection in body:
        if source is not None:
            sys.exit(f"macro_clock_pin_moved: {INSTANCE} {PIN} is on two nets")
        source = match
    elif target is None and source is not None and "+ USE CLOCK" in body:
        target = match
if source is None or target is None:
    sys.exit(f"macro_clock_pin_moved: {INSTANCE} {PIN} or a later clock net is missing")

# Later statement first, so that the earlier one keeps its offsets
insert_at = target.start(2) + target.group(2).index(")") + 1
text = text[:insert_at] + " " + connection + text[insert_at:]
cut_at = source.start(2) + source.group(2).index(connection)
text = text[:cut_at] + text[cut_at + len(connection) + 1:]

# A new file in place of the old, so that a linked copy keeps its source
with open(DEF_FILE + ".moved", "w") as file:
    file.write(text)
os.replace(DEF_FILE + ".moved", DEF_FILE)
print(f"macro_clock_pin_moved: {INSTANCE} {PIN} moved from {source.group(1)} to {target.group(1)}")
