include = "signoff/kirtle_npa_1200.limits.toml"
design = "grade1200/design.json"
name = "kirtle_npa_1200"

[vars]
layout = "build/grade1200/flow"

[files]
synth = "$layout/results/1_2_yosys.v"
def = "$layout/kirtle_npa_routed.def"
gds = "$layout/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The case pivots reads PIVOT_COUNT at 5 and 9, which the design's bench
# runs never reach (bit 2 of the counter's next value stuck at 0 survived
# them). The design allows twelve bench runs and has twelve, so the case runs
# as a second bench of the same top: it counts for coverage and mutants, but
# not in a release run.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/grade1200/src/tb/tb_output_checks.sv", "build/grade1200/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=pivots +seed=16 +case_dir=build/grade1200/src/tests/cases"]

# The case counts reads SKIP_COUNT at 5 and 9 and SET_COUNT at 4, above any
# value that the design's runs read, for the same mutant of those counters.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/grade1200/src/tb/tb_output_checks.sv", "build/grade1200/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=counts +seed=17 +case_dir=build/grade1200/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["grade1200/constraints/kirtle_npa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1200/constraints/kirtle_npa_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_frontend.u_lane_0.wptr_gray", "u_rx_frontend.u_lane_c.wptr_gray", "u_rx_frontend.u_lane_1.wptr_gray"]
reason = "Gray write pointer of each RX lane FIFO, into a two-flop synchronizer on ACLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_frontend.u_lane_reset.g_lane[*].pulse_q"]
reason = "lane reset pulse from ACLK, into the lane's two-flop reset synchronizer on its RCLK"

[[crossing]]
scheme = "qualified"
from = ["u_rx_frontend.u_lane_0.storage", "u_rx_frontend.u_lane_c.storage", "u_rx_frontend.u_lane_1.storage"]
reason = "FIFO words, read on ACLK only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset pin, asynchronous, into the two-flop reset synchronizer of each clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; functional mode holds scan_en at 0"

# ============================================================================
# Hand-off views
# ============================================================================
# The abstract and the pin order are compared with those of release 1.0,
# since the grade is a drop-in for it.
[[rebuilt]]
committed = "handoff/kirtle_npa.lef"
built = "build/grade1200/handoff/kirtle_npa.lef"

[[rebuilt]]
committed = "handoff/kirtle_npa_pins.txt"
built = "build/grade1200/handoff/kirtle_npa_pins.txt"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_slow.lib"
built = "build/grade1200/handoff/kirtle_npa_slow.lib"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_typical.lib"
built = "build/grade1200/handoff/kirtle_npa_typical.lib"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_fast.lib"
built = "build/grade1200/handoff/kirtle_npa_fast.lib"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_scan.txt"
built = "build/grade1200/handoff/kirtle_npa_scan.txt"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_func.sdc"
built = "build/grade1200/handoff/kirtle_npa_func.sdc"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_shift.sdc"
built = "build/grade1200/handoff/kirtle_npa_shift.sdc"

[[rebuilt]]
committed = "handoff/grade1200/kirtle_npa_context.sdc"
built = "build/grade1200/handoff/kirtle_npa_context.sdc"

# ============================================================================
# Faults
# ============================================================================
# Release 1.0's faults of the layout, the clocks and the own checks are
# planted in the grade's layout and sources. Where a build damages a built
# file, the command hands that file to the inner make as it stands (-o),
# since the copies lack the stages that would remake it.

# Lane 1 capture flop far from its lane
[[fault]]
name = "grade_clock_lane_flop"
build = "python3 tests/faults/clock_lane_flop.py build/grade1200/flow"
command = "make grade-clock-report"
says = "clock_report: missed Lane 1 skew"
needs = ["build/grade1200/flow/results/6_final.def", "build/grade1200/flow/results/6_final.spef",
         "build/grade1200/flow/kirtle_npa_routed.def"]
release = true

# Register file mirrored in the band
[[fault]]
name = "grade_floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_flipped_macro.py build/grade1200/flow"
command = "make grade-check-floorplan GRADE_MAKE_FLAGS='-o build/grade1200/flow/kirtle_npa_placed.def'"
says = "the band wants"
needs = ["build/grade1200/flow/kirtle_npa_placed.def"]

# TX pin on the west edge
[[fault]]
name = "grade_floorplan_tx_pin_west"
build = "python3 tests/faults/floorplan_tx_pin_west.py build/grade1200/flow"
command = "make grade-check-floorplan GRADE_MAKE_FLAGS='-o build/grade1200/flow/kirtle_npa_placed.def'"
says = "port tx_valid is on the west edge"
needs = ["build/grade1200/flow/kirtle_npa_placed.def"]

# TX flop on the coefficient RAM
[[fault]]
name = "grade_place_cell_on_macro"
build = "python3 tests/faults/place_cell_on_macro.py build/grade1200/flow"
command = "make grade-check-place GRADE_MAKE_FLAGS='-o build/grade1200/flow/kirtle_npa_placed.def'"
says = "FAIL: placement is not legal"
needs = ["build/grade1200/flow/kirtle_npa_placed.def"]

# Chain 3 skips a flop
[[fault]]
name = "grade_scan_bypassed_flop"
build = "python3 tests/faults/scan_bypassed_flop.py build/grade1200/flow"
command = "make grade-scan-shift GRADE_MAKE_FLAGS='-o build/grade1200/flow/kirtle_npa_placed.v'"
says = "chain 3: the first known bit left"
needs = ["build/grade1200/flow/kirtle_npa_placed.v", "build/grade1200/flow/scan_chains.txt"]

# TX frame state out of reset
[[fault]]
name = "grade_fourstate_unreset_flop"
patch = "tests/faults/fourstate_unreset_flop.patch"
build = "make grade-src"
command = "make grade-four-state"
says = "tb_four_state_ones: failed"

# Clock gates closed in reset (R6)
[[fault]]
name = "grade_r6_gate_closed_in_reset_four_state"
patch = "tests/faults/r6_gate_closed_in_reset.patch"
build = "make grade-src"
command = "make grade-four-state"
says = "tb_four_state: failed"

# TX launch on every ACLK edge (R2)
[[fault]]
name = "grade_r2_launch_every_edge"
patch = "tests/faults/r2_launch_every_edge.patch"
build = "make grade-src"
fails = "bench"

# RX pins beside the band (R9), rebuilds the placement
[[fault]]
name = "grade_r9_rx_pins_beside_band"
patch = "tests/faults/r9_rx_pins_beside_band.patch"
build = "make grade-place-def"
command = "make grade-check-floorplan"
says = "lies beside the macro band"
release = true

# Chain ends on a lane flop (D3), rebuilds the routed layout
[[fault]]
name = "grade_d3_chain_ends_on_lane"
patch = "tests/faults/d3_chain_ends_on_lane.patch"
build = "make grade-route-def ROUTE_CORES=4"
fails = "crossings"
release = true

# Hand-off models with a short ACLK latency
[[fault]]
name = "grade_handoff_short_latency"
build = "tclsh tests/faults/handoff_short_latency.tcl build/grade1200/handoff"
command = "make grade-check-handoff"
says = "aclk latency: model optimistic"
needs = ["build/grade1200/handoff/kirtle_npa.gds", "build/grade1200/handoff/kirtle_npa.v",
         "build/grade1200/handoff/kirtle_npa.spef", "build/grade1200/flow/kirtle_npa_routed.def"]

# Fast model without rxc_pkt
[[fault]]
name = "grade_handoff_missing_pin"
build = "tclsh tests/faults/handoff_missing_pin.tcl build/grade1200/handoff"
command = "make grade-check-handoff"
says = "fast Liberty lacks port rxc_pkt"
needs = ["build/grade1200/handoff/kirtle_npa.gds", "build/grade1200/handoff/kirtle_npa.v",
         "build/grade1200/handoff/kirtle_npa.spef", "build/grade1200/flow/kirtle_npa_routed.def"]

# Each constraint that the grade changes is put back to its release value,
# or below the specification, and fails the check that holds it. The
# pre-tree TCLK latency has no fault, because no check sees it. Sign-off
# and the hand-off check read the constraints with the tree built, so they
# never take the branch that sets it. Set after the tree as well, it is
# cleared when the clocks are made propagated, and it was seen to change
# no sign-off item and no hand-off endpoint slack.

# Clocks back at 909 ps
[[fault]]
name = "grade_aclk_period_909"
patch = "tests/faults/grade_aclk_period_909.patch"
fails = "sdc:period/func"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]

# Setup uncertainty of 20 ps
[[fault]]
name = "grade_setup_uncertainty_20ps"
patch = "tests/faults/grade_setup_uncertainty_20ps.patch"
fails = "sdc:uncertainty/func"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]

# RX minimum input delay of 410 ps
[[fault]]
name = "grade_rx_min_delay_410"
patch = "tests/faults/grade_rx_min_delay_410.patch"
fails = "sdc:input_delay/func"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]

# Crossing bound back at 909 ps
[[fault]]
name = "grade_crossing_bound_909"
patch = "tests/faults/grade_crossing_bound_909.patch"
fails = "sdc:limits/func"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]

# Shift reset bound back at 909 ps
[[fault]]
name = "grade_shift_reset_bound_909"
patch = "tests/faults/grade_shift_reset_bound_909.patch"
fails = "sdc:limits/shift"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]

# Write clock pin of covariance macro 6 moved to the next clock net of the
# routed DEF
[[fault]]
name = "grade_macro_clock_pin_moved"
build = "python3 tests/faults/macro_clock_pin_moved.py build/grade1200/flow/kirtle_npa_routed.def"
command = "make grade-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/grade1200/flow/kirtle_npa_routed.def"]
