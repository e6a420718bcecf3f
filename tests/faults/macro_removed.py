#!/usr/bin/env python3
# ============================================================================
# macro_removed.py
# Removes one two-port macro from a routed DEF
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the routed DEF given as the first argument, in the copy it runs in:
# covariance macro 7 leaves the components, and its pins leave every net.
# The wires stay, as do the nets left with no connection.

import os
import re
import sys

DEF_FILE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/kirtle_npa_routed.def"
INSTANCE = r"u_cov_accum.g_macro\[7\].u_regfile.u_macro"

with open(DEF_FILE) as file:
    text = file.read()

components = re.search(r"\nCOMPONENTS (\d+) ;\n.*?\nEND COMPONENTS", text, re.S)
nets_start = text.find("\nNETS ")
nets_end = text.find("\nEND NETS", nets_start)
if components is None or nets_start < 0 or nets_end < 0:
    sys.exit(f"macro_removed: no COMPONENTS or NETS section in {DEF_FILE}")

statement = re.compile(r"\n    - " + re.escape(INSTANCE) + r" (fakeregfile_\S+) [^;]*;")
component = statement.search(text, components.start(), components.end())
if component is None:
    sys.exit(f"macro_removed: no two-port macro {INSTANCE} in {DEF_FILE}")

# Later section first, so that the earlier one keeps its offsets
connection = re.compile(r" ?\( " + re.escape(INSTANCE) + r" \S+ \)")
nets, removed = connection.subn("", text[nets_start:nets_end])
if removed == 0:
    sys.exit(f"macro_removed: {INSTANCE} is on no net")
text = text[:nets_start] + nets + text[nets_end:]
text = text[:component.start()] + text[component.end():]
count = int(components.group(1)) - 1
text = text[:components.start(1)] + str(count) + text[components.end(1):]

if re.search(re.escape(INSTANCE) + r"\s", text):
    sys.exit(f"macro_removed: {INSTANCE} is still named outside its statement and nets")

# A new file in place of the old, so that a linked copy keeps its source
with open(DEF_FILE + ".removed", "w") as file:
    file.write(text)
os.replace(DEF_FILE + ".removed", DEF_FILE)
print(f"macro_removed: {INSTANCE} ({component.group(1)}) removed with {removed} net connections")
