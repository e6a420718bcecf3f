#!/usr/bin/env python3
# ============================================================================
# eco_hold_early.py
# Deliberate test bug: HOLD acts one cycle early
# ============================================================================

# Planted by the sign-off fault check only, in ECO 1's patched RTL of the
# copy it runs in, whose folder is the argument (build/eco/src/rtl after make
# eco-src). The tap update gate and the STEP read-back take the hold flop's
# next value instead of its output, so the bit 4 of a STEP write at p acts in
# cycle p instead of from p+1. A write at t+4 then decides the close, and a
# STEP read at p-1 shows the new value.

import difflib
import sys
from pathlib import Path

GOOD = """  logic step_hold_next;

  assign step_hold_next = ~rst_a & (write_step ? data[4] : step_hold);

  always_ff @(posedge aclk) begin
    step_hold <= step_hold_next;
  end
"""

BAD = """  logic step_hold_next;
  logic step_hold_q;

  assign step_hold_next = ~rst_a & (write_step ? data[4] : step_hold_q);
  assign step_hold      = step_hold_next;

  always_ff @(posedge aclk) begin
    step_hold_q <= step_hold_next;
  end
"""

if len(sys.argv) != 2:
    sys.exit("eco_hold_early: usage: eco_hold_early.py RTL_FOLDER")

source = Path(sys.argv[1]) / "npa_config.sv"
if not source.is_file():
    sys.exit(f"eco_hold_early: {source} does not exist; make eco-src first")

text = source.read_text()
found = text.count(GOOD)
if found != 1:
    sys.exit(f"eco_hold_early: the hold flop occurs {found} times in {source}, where it must occur once")

faulted = text.replace(GOOD, BAD)
source.write_text(faulted)

print(f"eco_hold_early: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
