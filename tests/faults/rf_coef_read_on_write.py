#!/usr/bin/env python3
# ============================================================================
# rf_coef_read_on_write.py
# Coefficient wrapper that reads on every access
# ============================================================================

# Deliberate test bug, planted in the derivative's wrapper of the given RTL
# folder (build/regfile/src/rtl after make regfile-src). The macro's read
# enable is tied to the access enable, so a write access also reads and the
# read data no longer holds until the next read. The store loads its read
# data only after a real read, so the locked testbench passes and the
# lockstep bench must fail.

import difflib
import sys
from pathlib import Path

PORT = ".ren_in"
FAULT = "enable"

# ----------------------------------------------------------------------------
# Find the read enable
# ----------------------------------------------------------------------------
def connection(text):
    """Span of the expression inside the port's parentheses, or None."""
    start = text.find(PORT)
    if start < 0 or text.find(PORT, start + 1) >= 0:
        return None
    open_paren = text.find("(", start + len(PORT))
    if open_paren < 0 or text[start + len(PORT):open_paren].strip():
        return None
    depth = 0
    for index in range(open_paren, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return open_paren + 1, index
    return None

# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------
if len(sys.argv) > 2:
    sys.exit("rf_coef_read_on_write: usage: rf_coef_read_on_write.py [RTL]")

source = Path(sys.argv[1] if len(sys.argv) == 2 else "build/regfile/src/rtl") / "npa_ram_128x64.sv"
if not source.is_file():
    sys.exit(f"rf_coef_read_on_write: {source} does not exist; make its sources first")

text = source.read_text()
span = connection(text)
if span is None:
    sys.exit(f"rf_coef_read_on_write: {source} does not connect {PORT} exactly once")

expression = text[span[0]:span[1]].strip()
if expression == FAULT:
    sys.exit(f"rf_coef_read_on_write: {PORT} in {source} is already {FAULT}")

faulted = text[:span[0]] + FAULT + text[span[1]:]
source.write_text(faulted)

print(f"rf_coef_read_on_write: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
