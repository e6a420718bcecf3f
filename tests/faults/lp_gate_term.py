#!/usr/bin/env python3
# ============================================================================
# lp_gate_term.py
# Drops one term of a low-power clock gate enable
# ============================================================================

# Deliberate test bug, planted in the low-power build's patched RTL of the
# copy it runs in, from the project's root, after make lp-src. The gate
# then stays closed in some cycle in which its register loads. A build that
# copies those sources, such as the compact outline, gives its own folder
# as the second argument.

import difflib
import sys
from pathlib import Path

RTL = Path("build/lp/src/rtl")

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
BANK_TERMS = ("(IS_COUNT & load_count) | (IS_WORK & load_window) |\n"
              "                                  (IS_HISTORY & load_history) |\n"
              "                                  (load_mac & (dest2 == 6'(r))) | (IS_SEED & load_seed));")

CLOSE_CLEAR = "(win_close & (new_region == 1'(r)))"
HIT_TERM    = "(valid_stage[3] & (row_stage[3] == {1'(r), 4'(c)}))"
FIRST_TERM  = "(first_hit & (row_stage[1][4] == 1'(r)))"

HITS_LOAD  = f"count_load = {CLOSE_CLEAR} |\n                          {HIT_TERM};"
MASK_LOAD  = f"mask_load = {CLOSE_CLEAR} |\n                       {FIRST_TERM};"
FLAGS_LOAD = (f"flags_load = {CLOSE_CLEAR} |\n"
              "                        (any_overflow & (row_stage[4][4] == 1'(r)));")

FAULTS = {
    "lp_bank_mac_term": (
        "npa_solver.sv",
        BANK_TERMS,
        BANK_TERMS.replace("(load_mac & (dest2 == 6'(r))) | ", "")),
    "lp_bank_history_term": (
        "npa_solver.sv",
        BANK_TERMS,
        BANK_TERMS.replace("(IS_HISTORY & load_history) |\n                                  ", "")),
    "lp_bank_window_term": (
        "npa_solver.sv",
        BANK_TERMS,
        BANK_TERMS.replace(" (IS_WORK & load_window) |", "")),
    "lp_hits_clear_term": (
        "npa_cov_control.sv",
        HITS_LOAD,
        f"count_load = {HIT_TERM};"),
    "lp_hits_count_term": (
        "npa_cov_control.sv",
        HITS_LOAD,
        f"count_load = {CLOSE_CLEAR};"),
    "lp_mask_first_term": (
        "npa_cov_control.sv",
        MASK_LOAD,
        f"mask_load = {CLOSE_CLEAR};"),
    "lp_mask_clear_term": (
        "npa_cov_control.sv",
        MASK_LOAD,
        f"mask_load = {FIRST_TERM};"),
    "lp_flags_overflow_term": (
        "npa_cov_control.sv",
        FLAGS_LOAD,
        f"flags_load = {CLOSE_CLEAR};"),
    "lp_tap_write_term": (
        "npa_target_adapt.sv",
        "assign tap_load = (|write_now) | close_update;",
        "assign tap_load = close_update;"),
    "lp_tap_update_term": (
        "npa_target_adapt.sv",
        "assign tap_load = (|write_now) | close_update;",
        "assign tap_load = (|write_now);"),
    "lp_coef_read_term": (
        "npa_coef_store.sv",
        ".en      (read1),",
        ".en      (1'b0),"),
    "lp_counter_event_term": (
        "npa_config.sv",
        ".en      (count_event[k]),",
        ".en      (1'b0),"),
    "lp_entry_fill_term": (
        "npa_config.sv",
        ".en      (push_here | fill_here),",
        ".en      (push_here),"),
}

# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------
if len(sys.argv) not in (2, 3):
    sys.exit(f"lp_gate_term: usage: lp_gate_term.py FAULT [RTL], FAULT one of: {', '.join(FAULTS)}")
if sys.argv[1] not in FAULTS:
    sys.exit(f"lp_gate_term: no fault named {sys.argv[1]}; the faults are: {', '.join(FAULTS)}")

name = sys.argv[1]
file_name, good, bad = FAULTS[name]
source = (Path(sys.argv[2]) if len(sys.argv) == 3 else RTL) / file_name

if not source.is_file():
    sys.exit(f"{name}: {source} does not exist; make its sources first")

text = source.read_text()
found = text.count(good)
if found != 1:
    sys.exit(f"{name}: the gate enable occurs {found} times in {source}, where it must occur once")

faulted = text.replace(good, bad)
source.write_text(faulted)

print(f"{name}: planted in {source}")
sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), faulted.splitlines(True),
                                           str(source), str(source), n=0))
