#!/usr/bin/env python3
# ============================================================================
# lp_read_before_load.py
# Stream takes the coefficient read register before its load
# ============================================================================

# Deliberate test bug, planted in the coefficient store of the given RTL
# folder (build/lp/src/rtl after make lp-src; the compact outline's and the
# derivative's copies take the same change). The stream's data valid comes
# from the first read stage instead of the second, so TX takes the read
# register in the cycle in which it loads, one cycle before it holds the
# word. The first set word after each reset is then taken from a register
# that has not been loaded since the reset, and the load monitor must fail.

import difflib
import sys
from pathlib import Path

LINE  = "  assign st_rvalid = stream_read2;\n"
FAULT = "  assign st_rvalid = stream_read1;\n"

if len(sys.argv) > 2:
    sys.exit("lp_read_before_load: usage: lp_read_before_load.py [RTL]")

source = Path(sys.argv[1] if len(sys.argv) == 2 else "build/lp/src/rtl") / "npa_coef_store.sv"
if not source.is_file():
    sys.exit(f"lp_read_before_load: {source} does not exist; make its sources first")

text = source.read_text()
if text.count(LINE) != 1:
    sys.exit(f"lp_read_before_load: {source} does not drive st_rvalid from stream_read2 exactly once")

faulted = text.replace(LINE, FAULT)
source.write_text(faulted)

print(f"lp_read_before_load: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
