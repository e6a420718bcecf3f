#!/usr/bin/env python3
# ============================================================================
# rf_write_enable_long.py
# Covariance macro write enable held one cycle long
# ============================================================================

# Deliberate test bug, planted in the derivative's covariance wrapper of the
# given RTL folder (build/regfile/src/rtl after make regfile-src). A flop
# holds the write enable, so the macro's wen_in stays asserted one cycle
# after each write and writes whatever row and data the port carries then.
# The macro access monitor must fail.

import difflib
import sys
from pathlib import Path

PORT      = "    .wen_in    (write_en),\n"
PORT_LONG = "    .wen_in    (write_en | write_en_held),\n"

INSTANCE = "  fakeregfile_128x64 u_macro (\n"
HOLD     = ("  logic write_en_held;\n"
            "\n"
            "  always_ff @(posedge clk) begin\n"
            "    write_en_held <= write_en;\n"
            "  end\n"
            "\n")

if len(sys.argv) > 2:
    sys.exit("rf_write_enable_long: usage: rf_write_enable_long.py [RTL]")

source = Path(sys.argv[1] if len(sys.argv) == 2 else "build/regfile/src/rtl") / "npa_regfile_64x64.sv"
if not source.is_file():
    sys.exit(f"rf_write_enable_long: {source} does not exist; make its sources first")

text = source.read_text()
for pattern, what in ((PORT, "connect wen_in to write_en"), (INSTANCE, "instantiate fakeregfile_128x64")):
    if text.count(pattern) != 1:
        sys.exit(f"rf_write_enable_long: {source} does not {what} exactly once")

faulted = text.replace(PORT, PORT_LONG).replace(INSTANCE, HOLD + INSTANCE)
source.write_text(faulted)

print(f"rf_write_enable_long: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
