include = "signoff/kirtle_npa.limits.toml"
design = "$design"
name = "kirtle_npa_lpr"

[vars]
design = "lpr/design.json"
layout = "build/lpr/flow"
synth = "build/lpr/flow/results/1_2_yosys.v"

[files]
synth = "$synth"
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
files = ["build/lpr/src/tb/tb_output_checks.sv", "build/lpr/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=pivots +seed=16 +case_dir=build/lpr/src/tests/cases"]

# The case counts reads SKIP_COUNT at 5 and 9 and SET_COUNT at 4, above any
# value that the design's runs read, for the same mutant of those counters.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/lpr/src/tb/tb_output_checks.sv", "build/lpr/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=counts +seed=17 +case_dir=build/lpr/src/tests/cases"]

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
# since the build is a drop-in for it.
[[rebuilt]]
committed = "handoff/kirtle_npa.lef"
built = "build/lpr/handoff/kirtle_npa.lef"

[[rebuilt]]
committed = "handoff/kirtle_npa_pins.txt"
built = "build/lpr/handoff/kirtle_npa_pins.txt"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_slow.lib"
built = "build/lpr/handoff/kirtle_npa_slow.lib"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_typical.lib"
built = "build/lpr/handoff/kirtle_npa_typical.lib"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_fast.lib"
built = "build/lpr/handoff/kirtle_npa_fast.lib"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_scan.txt"
built = "build/lpr/handoff/kirtle_npa_scan.txt"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_func.sdc"
built = "build/lpr/handoff/kirtle_npa_func.sdc"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_shift.sdc"
built = "build/lpr/handoff/kirtle_npa_shift.sdc"

[[rebuilt]]
committed = "handoff/lpr/kirtle_npa_context.sdc"
built = "build/lpr/handoff/kirtle_npa_context.sdc"

# ============================================================================
# Faults
# ============================================================================
# Release 1.3's faults of the layout, the clocks and the own checks are
# planted in the build's layout and sources. Where a build damages a built
# file, the command hands that file to the inner make as it stands (-o),
# since the copies lack the stages that would remake it.

# Lane 1 capture flop far from its lane
[[fault]]
name = "lpr_clock_lane_flop"
build = "python3 tests/faults/clock_lane_flop.py build/lpr/flow"
command = "make lpr-clock-report"
says = "clock_report: missed Lane 1 skew"
needs = ["build/lpr/flow/results/6_final.def", "build/lpr/flow/results/6_final.spef",
         "build/lpr/flow/kirtle_npa_routed.def"]
release = true

# Register file mirrored in the band
[[fault]]
name = "lpr_floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_flipped_macro.py build/lpr/flow"
command = "make lpr-check-floorplan LPR_MAKE_FLAGS='-o build/lpr/flow/kirtle_npa_placed.def'"
says = "the band wants"
needs = ["build/lpr/flow/kirtle_npa_placed.def"]

# TX pin on the west edge
[[fault]]
name = "lpr_floorplan_tx_pin_west"
build = "python3 tests/faults/floorplan_tx_pin_west.py build/lpr/flow"
command = "make lpr-check-floorplan LPR_MAKE_FLAGS='-o build/lpr/flow/kirtle_npa_placed.def'"
says = "port tx_valid is on the west edge"
needs = ["build/lpr/flow/kirtle_npa_placed.def"]

# TX flop on the coefficient RAM
[[fault]]
name = "lpr_place_cell_on_macro"
build = "python3 tests/faults/place_cell_on_macro.py build/lpr/flow"
command = "make lpr-check-place LPR_MAKE_FLAGS='-o build/lpr/flow/kirtle_npa_placed.def'"
says = "FAIL: placement is not legal"
needs = ["build/lpr/flow/kirtle_npa_placed.def"]

# Chain 3 skips a flop, in the placed netlist with the chains of the first
# stitching
[[fault]]
name = "lpr_scan_bypassed_flop"
build = "python3 tests/faults/scan_bypassed_flop.py build/lpr/flow scan_chains_placed.txt"
command = "make lpr-scan-shift LPR_MAKE_FLAGS='-o build/lpr/flow/kirtle_npa_placed.v'"
says = "chain 3: the first known bit left"
needs = ["build/lpr/flow/kirtle_npa_placed.v", "build/lpr/flow/scan_chains_placed.txt"]

# TX frame state out of reset
[[fault]]
name = "lpr_fourstate_unreset_flop"
patch = "tests/faults/fourstate_unreset_flop.patch"
build = "make lpr-src"
command = "make lpr-four-state"
says = "tb_four_state_ones: failed"

# Clock gates closed in reset (R6)
[[fault]]
name = "lpr_r6_gate_closed_in_reset_four_state"
patch = "tests/faults/r6_gate_closed_in_reset.patch"
build = "make lpr-src"
command = "make lpr-four-state"
says = "tb_four_state: failed"

# TX launch on every ACLK edge (R2). The build leaves the launch flops on
# their ungated leaf, so the release's fault applies as it is.
[[fault]]
name = "lpr_r2_launch_every_edge"
patch = "tests/faults/r2_launch_every_edge.patch"
build = "make lpr-src"
fails = "bench"

# RX pins beside the band (R9), rebuilds the placement
[[fault]]
name = "lpr_r9_rx_pins_beside_band"
patch = "tests/faults/r9_rx_pins_beside_band.patch"
build = "make lpr-place-def"
command = "make lpr-check-floorplan"
says = "lies beside the macro band"
release = true

# Chain ends on a lane flop (D3), rebuilds the routed layout. The build
# stitches its chains again after the tree, so the fault breaks the end
# rule of both stitchings.
[[fault]]
name = "lpr_d3_chain_ends_on_lane"
patch = "tests/faults/lp_d3_chain_ends_on_lane.patch"
build = "make lpr-route-def ROUTE_CORES=4"
fails = "crossings"
release = true

# Hand-off models with a short ACLK latency
[[fault]]
name = "lpr_handoff_short_latency"
build = "tclsh tests/faults/handoff_short_latency.tcl build/lpr/handoff"
command = "make lpr-check-handoff"
says = "aclk latency: model optimistic"
needs = ["build/lpr/handoff/kirtle_npa.gds", "build/lpr/handoff/kirtle_npa.v",
         "build/lpr/handoff/kirtle_npa.spef", "build/lpr/flow/kirtle_npa_routed.def"]

# Fast model without rxc_pkt
[[fault]]
name = "lpr_handoff_missing_pin"
build = "tclsh tests/faults/handoff_missing_pin.tcl build/lpr/handoff"
command = "make lpr-check-handoff"
says = "fast Liberty lacks port rxc_pkt"
needs = ["build/lpr/handoff/kirtle_npa.gds", "build/lpr/handoff/kirtle_npa.v",
         "build/lpr/handoff/kirtle_npa.spef", "build/lpr/flow/kirtle_npa_routed.def"]

# ============================================================================
# Faults of the new clock gates
# ============================================================================
# Each drops one term of one new gate's enable in the build's patched
# sources, and the locked testbench must catch the missed loads.

# Solver bank word gate without its multiply-add result term
[[fault]]
name = "lpr_bank_mac_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_bank_mac_term build/lpr/src/rtl"
fails = "bench"

# Bank word gate without the history rows of the steal reads
[[fault]]
name = "lpr_bank_history_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_bank_history_term build/lpr/src/rtl"
fails = "bench"

# Bank word gate without the window rows of the steal reads
[[fault]]
name = "lpr_bank_window_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_bank_window_term build/lpr/src/rtl"
fails = "bench"

# Hit counter gate without the clear at a close
[[fault]]
name = "lpr_hits_clear_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_hits_clear_term build/lpr/src/rtl"
fails = "bench"

# Hit counter gate without the hit of its condition
[[fault]]
name = "lpr_hits_count_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_hits_count_term build/lpr/src/rtl"
fails = "bench"

# First-hit mask gate without the first hit
[[fault]]
name = "lpr_mask_first_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_mask_first_term build/lpr/src/rtl"
fails = "bench"

# First-hit mask gate without the clear at a close
[[fault]]
name = "lpr_mask_clear_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_mask_clear_term build/lpr/src/rtl"
fails = "bench"

# Overflow flag gate without the overflow
[[fault]]
name = "lpr_flags_overflow_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_flags_overflow_term build/lpr/src/rtl"
fails = "bench"

# Tap gate without the TAP write
[[fault]]
name = "lpr_tap_write_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_tap_write_term build/lpr/src/rtl"
fails = "bench"

# Tap gate without the close update
[[fault]]
name = "lpr_tap_update_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_tap_update_term build/lpr/src/rtl"
fails = "bench"

# Coefficient read register gate without the macro read
[[fault]]
name = "lpr_coef_read_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_coef_read_term build/lpr/src/rtl"
fails = "bench"

# Event counter gates without their events
[[fault]]
name = "lpr_counter_event_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_counter_event_term build/lpr/src/rtl"
fails = "bench"

# Response queue entry gate without the fill of a coefficient read
[[fault]]
name = "lpr_entry_fill_term"
build = "make lpr-src && python3 tests/faults/lp_gate_term.py lp_entry_fill_term build/lpr/src/rtl"
fails = "bench"

# TX takes the coefficient read register in the cycle of its load, before
# the first load after a reset, which the load monitor must fail
[[fault]]
name = "lpr_read_before_load"
build = "make lpr-src && python3 tests/faults/lp_read_before_load.py build/lpr/src/rtl"
command = "make lpr-load-monitor"
says = "read by the TX stream, not loaded since the reset"

# Write clock pin of covariance macro 6 moved to the next clock net of the
# routed DEF
[[fault]]
name = "lpr_macro_clock_pin_moved"
build = "python3 tests/faults/macro_clock_pin_moved.py build/lpr/flow/kirtle_npa_routed.def"
command = "make lpr-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/lpr/flow/kirtle_npa_routed.def"]

# Covariance macro 7 removed from the components and nets of the routed DEF
[[fault]]
name = "lpr_macro_removed"
build = "python3 tests/faults/macro_removed.py build/lpr/flow/kirtle_npa_routed.def"
command = "make lpr-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/lpr/flow/kirtle_npa_routed.def"]

# ============================================================================
# Faults of the count of cells added for hold
# ============================================================================
# Buffers beside macro input pins of the routed netlist, under a name that
# no step uses, one more than the room left under the macro-input ceiling,
# so that the count fails only if it sees every one
[[fault]]
name = "lpr_pin_side_buffers"
build = "python3 tests/faults/pin_side_buffers.py build/lpr/flow/kirtle_npa_routed.v build/lpr/checks/hold/hold_cells.json 345"
command = "make lpr-hold-cells"
says = "on macro inputs, above its ceiling"
needs = ["build/lpr/flow/kirtle_npa_routed.v", "build/lpr/flow/kirtle_npa_placed.v",
         "build/lpr/checks/hold/hold_cells.json", "build/lpr/flow/results/6_final.def",
         "build/lpr/flow/results/6_final.spef"]

# Power over the sample phase of the workload run: from the first sample
# word (RX word 49 of the workload case) at the pins to the end of the last
# (word 12,603), by the bench's drive times at seed 1 (reset released at
# 14.544 ns, lane C's first RCLK edge after it at 15.110 ns, each word half
# a period after its lane's edge, lane 0 the latest by 0.171 ns). The
# 2,000 idle words of the bench's tail and the reset are outside it.
[power]
from_ns = 60.1
to_ns = 11472.8
