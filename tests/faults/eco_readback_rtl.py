#!/usr/bin/env python3
# ============================================================================
# eco_readback_rtl.py
# Deliberate test bug: read-back without its address select
# ============================================================================

# Planted by the sign-off fault check only, in the patched RTL of the copy
# it runs in. The hold bit then shows on bit 4 of every register read, the
# failing case of the ECO 1 review's row E2.

import sys
from pathlib import Path

SOURCE = Path("build/eco/src/rtl/npa_config.sv")
GOOD = "read_value[4] | (step_hold & (read_address == REG_STEP))"
BAD = "read_value[4] | step_hold"

text = SOURCE.read_text()
if text.count(GOOD) != 1:
    sys.exit(f"eco_readback_rtl: the read-back is not in {SOURCE}")
SOURCE.write_text(text.replace(GOOD, BAD))
print("eco_readback_rtl: planted")
