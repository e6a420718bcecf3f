include = "signoff/kirtle_npa.limits.toml"
design = "eco/design.json"
name = "kirtle_npa_eco1"

[vars]
layout = "build/eco/flow"

[files]
synth = "build/eco/synth/kirtle_npa.v"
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
files = ["build/eco/src/tb/tb_output_checks.sv", "build/eco/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=pivots +seed=16 +case_dir=build/eco/src/tests/cases"]

# The case counts reads SKIP_COUNT at 5 and 9 and SET_COUNT at 4, above any
# value that the design's runs read, for the same mutant of those counters.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/eco/src/tb/tb_output_checks.sv", "build/eco/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=counts +seed=17 +case_dir=build/eco/src/tests/cases"]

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
# The abstract and the pin order are compared with those of release 1.0,
# which release 1.1 keeps.
[[rebuilt]]
committed = "handoff/kirtle_npa.lef"
built = "build/eco/handoff/kirtle_npa.lef"

[[rebuilt]]
committed = "handoff/kirtle_npa_pins.txt"
built = "build/eco/handoff/kirtle_npa_pins.txt"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_slow.lib"
built = "build/eco/handoff/kirtle_npa_slow.lib"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_typical.lib"
built = "build/eco/handoff/kirtle_npa_typical.lib"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_fast.lib"
built = "build/eco/handoff/kirtle_npa_fast.lib"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_scan.txt"
built = "build/eco/handoff/kirtle_npa_scan.txt"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_func.sdc"
built = "build/eco/handoff/kirtle_npa_func.sdc"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_shift.sdc"
built = "build/eco/handoff/kirtle_npa_shift.sdc"

[[rebuilt]]
committed = "handoff/eco1/kirtle_npa_context.sdc"
built = "build/eco/handoff/kirtle_npa_context.sdc"

# ============================================================================
# Faults of the layout and its checks
# ============================================================================
# Release 1.0's faults of the layout, the clocks and the own checks are
# planted in release 1.1's layout and sources. Where a build damages a built
# file, the command hands that file to the inner make as it stands (-o),
# since the copies lack the stages that would remake it.

# Lane 1 capture flop far from its lane
[[fault]]
name = "eco_clock_lane_flop"
build = "python3 tests/faults/clock_lane_flop.py build/eco/flow"
command = "make eco-clock-report"
says = "clock_report: missed Lane 1 skew"
needs = ["build/eco/flow/results/6_final.def", "build/eco/flow/results/6_final.spef",
         "build/eco/flow/kirtle_npa_routed.def"]

[[fault]]
name = "eco_floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_flipped_macro.py build/eco/flow"
command = "make eco-check-floorplan ECO_MAKE_FLAGS='-o build/eco/flow/kirtle_npa_placed.def'"
says = "the band wants"
needs = ["build/eco/flow/kirtle_npa_placed.def"]

[[fault]]
name = "eco_floorplan_tx_pin_west"
build = "python3 tests/faults/floorplan_tx_pin_west.py build/eco/flow"
command = "make eco-check-floorplan ECO_MAKE_FLAGS='-o build/eco/flow/kirtle_npa_placed.def'"
says = "port tx_valid is on the west edge"
needs = ["build/eco/flow/kirtle_npa_placed.def"]

[[fault]]
name = "eco_place_cell_on_macro"
build = "python3 tests/faults/place_cell_on_macro.py build/eco/flow"
command = "make eco-check-place ECO_MAKE_FLAGS='-o build/eco/flow/kirtle_npa_placed.def'"
says = "FAIL: placement is not legal"
needs = ["build/eco/flow/kirtle_npa_placed.def"]

[[fault]]
name = "eco_scan_bypassed_flop"
build = "python3 tests/faults/scan_bypassed_flop.py build/eco/flow"
command = "make eco-scan-shift ECO_MAKE_FLAGS='-o build/eco/flow/kirtle_npa_placed.v'"
says = "chain 3: the first known bit left"
needs = ["build/eco/flow/kirtle_npa_placed.v", "build/eco/flow/scan_chains.txt"]

[[fault]]
name = "eco_fourstate_unreset_flop"
patch = "tests/faults/fourstate_unreset_flop.patch"
build = "make eco-src"
command = "make eco-four-state"
says = "tb_four_state_ones: failed"

[[fault]]
name = "eco_handoff_short_latency"
build = "tclsh tests/faults/handoff_short_latency.tcl build/eco/handoff"
command = "make eco-check-handoff"
says = "aclk latency: model optimistic"
needs = ["build/eco/handoff/kirtle_npa.gds", "build/eco/handoff/kirtle_npa.v",
         "build/eco/handoff/kirtle_npa.spef", "build/eco/flow/kirtle_npa_routed.def"]

[[fault]]
name = "eco_handoff_missing_pin"
build = "tclsh tests/faults/handoff_missing_pin.tcl build/eco/handoff"
command = "make eco-check-handoff"
says = "fast Liberty lacks port rxc_pkt"
needs = ["build/eco/handoff/kirtle_npa.gds", "build/eco/handoff/kirtle_npa.v",
         "build/eco/handoff/kirtle_npa.spef", "build/eco/flow/kirtle_npa_routed.def"]

# ============================================================================
# Review-row faults of ECO 1
# ============================================================================
[[fault]]
name = "eco_readback_no_select"
build = "python3 tests/faults/eco_readback_rtl.py"
fails = "bench:run/test=hold,seed=13,case_dir=cases"

# The HOLD position cases run outside the design's twelve bench runs, so the
# fault's command runs them on the planted RTL.
[[fault]]
name = "eco_hold_load_early"
build = "make eco-src && python3 tests/faults/eco_hold_early.py build/eco/src/rtl"
command = "make -k eco-hold-case-runs"
says = "hold_offsets: failed"

# Write clock pin of covariance macro 6 moved to the next clock net of the
# routed DEF
[[fault]]
name = "eco_macro_clock_pin_moved"
build = "python3 tests/faults/macro_clock_pin_moved.py build/eco/flow/kirtle_npa_routed.def"
command = "make eco-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/eco/flow/kirtle_npa_routed.def"]
