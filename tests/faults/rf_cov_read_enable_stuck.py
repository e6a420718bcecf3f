#!/usr/bin/env python3
# ============================================================================
# rf_cov_read_enable_stuck.py
# Covariance macro read enable tied to 1
# ============================================================================

# Deliberate test bug, planted in the derivative's covariance wrapper of the
# given RTL folder (build/regfile/src/rtl after make regfile-src). It is the
# mutants check's survivor 22, read_en stuck at 1 at pin ren_in of
# u_cov_accum.g_macro[6].u_regfile.u_macro, made in the wrapper and so on all
# eight macros. The accumulator registers its read word in every cycle and
# uses it only after a real read, so the locked testbench passes and the
# macro access monitor must fail.

import difflib
import sys
from pathlib import Path

LINE  = "    .ren_in    (read_en),\n"
FAULT = "    .ren_in    (1'b1),\n"

if len(sys.argv) > 2:
    sys.exit("rf_cov_read_enable_stuck: usage: rf_cov_read_enable_stuck.py [RTL]")

source = Path(sys.argv[1] if len(sys.argv) == 2 else "build/regfile/src/rtl") / "npa_regfile_64x64.sv"
if not source.is_file():
    sys.exit(f"rf_cov_read_enable_stuck: {source} does not exist; make its sources first")

text = source.read_text()
if text.count(LINE) != 1:
    sys.exit(f"rf_cov_read_enable_stuck: {source} does not connect ren_in to read_en exactly once")

faulted = text.replace(LINE, FAULT)
source.write_text(faulted)

print(f"rf_cov_read_enable_stuck: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
