include = "signoff/kirtle_npa.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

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
files = ["tb/tb_output_checks.sv", "tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=pivots +seed=16"]

# The case counts reads SKIP_COUNT at 5 and 9 and SET_COUNT at 4, above any
# value that the design's runs read, for the same mutant of those counters.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["tb/tb_output_checks.sv", "tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=counts +seed=17"]

[[mode]]
name = "func"
sdc = ["constraints/kirtle_npa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kirtle_npa_shift.sdc"]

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

[[rebuilt]]
committed = "handoff/kirtle_npa.lef"
built = "build/handoff/kirtle_npa.lef"

[[rebuilt]]
committed = "handoff/kirtle_npa_slow.lib"
built = "build/handoff/kirtle_npa_slow.lib"

[[rebuilt]]
committed = "handoff/kirtle_npa_typical.lib"
built = "build/handoff/kirtle_npa_typical.lib"

[[rebuilt]]
committed = "handoff/kirtle_npa_fast.lib"
built = "build/handoff/kirtle_npa_fast.lib"

[[rebuilt]]
committed = "handoff/kirtle_npa_pins.txt"
built = "build/handoff/kirtle_npa_pins.txt"

[[rebuilt]]
committed = "handoff/kirtle_npa_scan.txt"
built = "build/handoff/kirtle_npa_scan.txt"

[[rebuilt]]
committed = "handoff/kirtle_npa_func.sdc"
built = "build/handoff/kirtle_npa_func.sdc"

[[rebuilt]]
committed = "handoff/kirtle_npa_shift.sdc"
built = "build/handoff/kirtle_npa_shift.sdc"

[[rebuilt]]
committed = "handoff/kirtle_npa_context.sdc"
built = "build/handoff/kirtle_npa_context.sdc"

# ============================================================================
# Own-check faults
# ============================================================================

# Each build damages the copy's own layout or netlist, and make takes that
# file as it is (-o), since the copies lack the flow stages that remake it.

[[fault]]
name = "clock_lane_flop"
build = "python3 tests/faults/clock_lane_flop.py"
command = "make clock-report"
says = "clock_report: missed Lane 1 skew"
needs = ["build/flow/results/6_final.def", "build/flow/results/6_final.spef", "build/flow/kirtle_npa_routed.def"]
release = true

[[fault]]
name = "floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_flipped_macro.py"
command = "make check-floorplan -o build/flow/kirtle_npa_placed.def"
says = "the band wants"
needs = ["build/flow/kirtle_npa_placed.def"]

[[fault]]
name = "floorplan_tx_pin_west"
build = "python3 tests/faults/floorplan_tx_pin_west.py"
command = "make check-floorplan -o build/flow/kirtle_npa_placed.def"
says = "port tx_valid is on the west edge"
needs = ["build/flow/kirtle_npa_placed.def"]

[[fault]]
name = "place_cell_on_macro"
build = "python3 tests/faults/place_cell_on_macro.py"
command = "make check-place -o build/flow/kirtle_npa_placed.def"
says = "FAIL: placement is not legal"
needs = ["build/flow/kirtle_npa_placed.def"]

[[fault]]
name = "scan_bypassed_flop"
build = "python3 tests/faults/scan_bypassed_flop.py"
command = "make scan-shift -o build/flow/kirtle_npa_placed.v"
says = "chain 3: the first known bit left"
needs = ["build/flow/kirtle_npa_placed.v"]

[[fault]]
patch = "tests/faults/fourstate_unreset_flop.patch"
command = "make four-state"
says = "tb_four_state_ones: failed"

# ============================================================================
# Review-row faults
# ============================================================================

# Each patch undoes the fix of one row of the design review record.

[[fault]]
name = "r1_skip_writes_nothing"
patch = "tests/faults/r1_skip_writes_nothing.patch"
fails = "bench:run/test=skips,seed=9"

[[fault]]
name = "r2_launch_every_edge"
patch = "tests/faults/r2_launch_every_edge.patch"
fails = "bench"

[[fault]]
name = "r3_pop_both_phases"
patch = "tests/faults/r3_pop_both_phases.patch"
fails = "bench:run/test=reads,seed=5"

[[fault]]
name = "r4_queue_overrun"
patch = "tests/faults/r4_queue_overrun.patch"
fails = "bench:run/test=reads,seed=5"

[[fault]]
name = "r5_marker_as_sample"
patch = "tests/faults/r5_marker_as_sample.patch"
fails = "bench:run/test=align,seed=3"

[[fault]]
name = "r6_gate_closed_in_reset"
patch = "tests/faults/r6_gate_closed_in_reset.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "r6_gate_closed_in_reset_four_state"
patch = "tests/faults/r6_gate_closed_in_reset.patch"
command = "make four-state"
says = "tb_four_state: failed"

[[fault]]
name = "r7_lane_reset_sticky"
patch = "tests/faults/r7_lane_reset_sticky.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "r7_no_read_hold"
patch = "tests/faults/r7_no_read_hold.patch"
command = "make sim SIM_TOP=tb_npa_rx_frontend SIM_FILES='$(RTL_FILES) $(MACRO_MODELS) tb/unit/tb_npa_rx_frontend.sv'"
says = "expected kind"

[[fault]]
name = "r7_no_read_hold_case"
patch = "tests/faults/r7_no_read_hold.patch"
command = "make case-run-lane_reset_words"
says = "expected address word 2000, got 2011"

[[fault]]
name = "r8_short_slot"
patch = "tests/faults/r8_short_slot.patch"
fails = "bench:run/test=workload,seed=1"

# rebuilds the placement, about two minutes
[[fault]]
name = "r9_rx_pins_beside_band"
patch = "tests/faults/r9_rx_pins_beside_band.patch"
build = "make place-def"
command = "make check-floorplan"
says = "lies beside the macro band"
release = true

[[fault]]
name = "s2_no_spare_cycle"
patch = "tests/faults/s2_no_spare_cycle.patch"
fails = "bench:run/test=align,seed=3"

[[fault]]
name = "s1_idle_keeps_history"
patch = "tests/faults/s1_idle_keeps_history.patch"
fails = "bench:run/test=lead_in,seed=11"

[[fault]]
name = "s1_model_idle_keeps_history"
patch = "tests/faults/s1_model_idle_keeps_history.patch"
command = "python3 model/test_model.py"
says = "FAIL test_close_update_and_restart"

[[fault]]
name = "s3_no_realign"
patch = "tests/faults/s3_no_realign.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "s4_async_reset_assert"
patch = "tests/faults/s4_async_reset_assert.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "s5_no_gap_before_header"
patch = "tests/faults/s5_no_gap_before_header.patch"
command = "make sim SIM_TOP=tb_npa_regs_tx SIM_FILES='$(RTL_FILES) $(MACRO_MODELS) tb/unit/tb_npa_regs_tx.sv'"
says = "header without an idle word before it"

[[fault]]
name = "s5_no_gap_before_header_case"
patch = "tests/faults/s5_no_gap_before_header.patch"
command = "make tx-framing"
says = "header a000 follows a response word"

[[fault]]
name = "s6_close_overrides_write"
patch = "tests/faults/s6_close_overrides_write.patch"
fails = "bench:run/test=taps,seed=10"

[[fault]]
name = "s6_model_close_overrides_write"
patch = "tests/faults/s6_model_close_overrides_write.patch"
command = "python3 model/test_model.py"
says = "FAIL test_tap_write_cancels_close_update"

[[fault]]
name = "d1_defaults_at_reset"
patch = "tests/faults/d1_defaults_at_reset.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "d1_defaults_at_reset_solver"
patch = "tests/faults/d1_defaults_at_reset.patch"
command = "make sim SIM_TOP=tb_npa_solver SIM_FILES='$(RTL_FILES) $(MACRO_MODELS) tb/unit/tb_npa_solver.sv'"
says = "tb_npa_solver FAILED"

[[fault]]
name = "d2_overflow_above_eight"
patch = "tests/faults/d2_overflow_above_eight.patch"
command = "make sim SIM_TOP=tb_npa_rx_frontend SIM_FILES='$(RTL_FILES) $(MACRO_MODELS) tb/unit/tb_npa_rx_frontend.sv'"
says = "expected kind"

# rebuilds the routed layout, about four minutes with the check
[[fault]]
name = "d3_chain_ends_on_lane"
patch = "tests/faults/d3_chain_ends_on_lane.patch"
build = "make route-def ROUTE_CORES=4"
fails = "crossings"
release = true

# ============================================================================
# Hand-off faults
# ============================================================================

[[fault]]
name = "handoff_short_latency"
build = "tclsh tests/faults/handoff_short_latency.tcl build/handoff"
command = "make check-handoff"
says = "aclk latency: model optimistic"
needs = ["build/handoff/kirtle_npa.gds", "build/handoff/kirtle_npa.v",
         "build/handoff/kirtle_npa.spef", "build/flow/kirtle_npa_routed.def"]

[[fault]]
name = "handoff_missing_pin"
build = "tclsh tests/faults/handoff_missing_pin.tcl build/handoff"
command = "make check-handoff"
says = "fast Liberty lacks port rxc_pkt"
needs = ["build/handoff/kirtle_npa.gds", "build/handoff/kirtle_npa.v",
         "build/handoff/kirtle_npa.spef", "build/flow/kirtle_npa_routed.def"]

# Write clock pin of covariance macro 6 moved to the next clock net of the
# routed DEF
[[fault]]
name = "macro_clock_pin_moved"
build = "python3 tests/faults/macro_clock_pin_moved.py build/flow/kirtle_npa_routed.def"
command = "make macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/flow/kirtle_npa_routed.def"]

# Covariance macro 7 removed from the components and nets of the routed DEF
[[fault]]
name = "macro_removed"
build = "python3 tests/faults/macro_removed.py build/flow/kirtle_npa_routed.def"
command = "make macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/flow/kirtle_npa_routed.def"]
