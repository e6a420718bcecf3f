include = "signoff/kirtle_npa_regfile.limits.toml"
design = "$design"
name = "kirtle_npa_regfile"

[vars]
design = "regfile/design.json"
layout = "build/regfile/flow"
synth = "build/regfile/flow/results/1_2_yosys.v"

[files]
synth = "$synth"
def = "$layout/kirtle_npa_routed.def"
gds = "$layout/results/6_final.gds"

# Both stores take the one master, told apart by instance path
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The case pivots reads PIVOT_COUNT at 5 and 9, which the design's bench
# runs never reach (bit 2 of the counter's next value stuck at 0 survived
# them). The design allows twelve bench runs and has twelve, so the case runs
# as a second bench of the same top: it counts for coverage and mutants, but
# not in a release run.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/regfile/src/tb/tb_output_checks.sv", "build/regfile/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=pivots +seed=16 +case_dir=build/regfile/src/tests/cases"]

# The case counts reads SKIP_COUNT at 5 and 9 and SET_COUNT at 4, above any
# value that the design's runs read, for the same mutant of those counters.
[[extra_bench]]
top = "tb_kirtle_npa"
files = ["build/regfile/src/tb/tb_output_checks.sv", "build/regfile/src/tb/tb_kirtle_npa.sv"]
defines = ["NPA_SYNC_SETTLE"]
plusargs = ["+test=counts +seed=17 +case_dir=build/regfile/src/tests/cases"]

# The lockstep bench drives release 1.3's wrappers (renamed, on their own
# macros' models) and the derivative's with one access stream and compares
# their read data in every cycle. The locked bench cannot see a wrapper that
# reads on every access, since the stores load read data only after a real
# read. make regfile-lockstep writes the renamed copies.
[[extra_bench]]
top = "tb_wrapper_lockstep"
files = ["build/regfile/lockstep/npa_regfile_64x64_r13.sv", "build/regfile/lockstep/npa_ram_128x64_r13.sv",
         "models/fakeregfile_64x64.sv", "models/fakeram7_128x64.sv", "regfile/tb_wrapper_lockstep.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["regfile/constraints/kirtle_npa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["regfile/constraints/kirtle_npa_shift.sdc"]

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
# The derivative is a drop-in for release 1.0's slot, so its abstract and
# pin file must equal release 1.0's. make regfile-pin-positions compares
# the pins of the placed layout earlier. The other views are its own.
[[rebuilt]]
committed = "handoff/kirtle_npa.lef"
built = "build/regfile/handoff/kirtle_npa.lef"

[[rebuilt]]
committed = "handoff/kirtle_npa_pins.txt"
built = "build/regfile/handoff/kirtle_npa_pins.txt"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_slow.lib"
built = "build/regfile/handoff/kirtle_npa_slow.lib"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_typical.lib"
built = "build/regfile/handoff/kirtle_npa_typical.lib"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_fast.lib"
built = "build/regfile/handoff/kirtle_npa_fast.lib"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_scan.txt"
built = "build/regfile/handoff/kirtle_npa_scan.txt"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_func.sdc"
built = "build/regfile/handoff/kirtle_npa_func.sdc"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_shift.sdc"
built = "build/regfile/handoff/kirtle_npa_shift.sdc"

[[rebuilt]]
committed = "handoff/regfile/kirtle_npa_context.sdc"
built = "build/regfile/handoff/kirtle_npa_context.sdc"

# ============================================================================
# Faults
# ============================================================================
# Release 1.3's faults of the layout, the clocks and the own checks are
# planted in the derivative's layout and sources. Where a build damages a
# built file, the command hands that file to the inner make as it stands
# (-o), since the copies lack the stages that would remake it.

# Lane 1 capture flop far from its lane
[[fault]]
name = "regfile_clock_lane_flop"
build = "python3 tests/faults/clock_lane_flop.py build/regfile/flow"
command = "make regfile-clock-report"
says = "clock_report: missed Lane 1 skew"
needs = ["build/regfile/flow/results/6_final.def", "build/regfile/flow/results/6_final.spef",
         "build/regfile/flow/kirtle_npa_routed.def"]
release = true

# Register file mirrored in the band
[[fault]]
name = "regfile_floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_flipped_macro.py build/regfile/flow"
command = "make regfile-check-floorplan REGFILE_MAKE_FLAGS='-o build/regfile/flow/kirtle_npa_placed.def'"
says = "the band wants"
needs = ["build/regfile/flow/kirtle_npa_placed.def", "build/regfile/flow/scan_chains_placed.txt"]

# Covariance channel 45 sites (2.43 um) narrower, 0.11 um under its tapped
# row and halos
[[fault]]
name = "regfile_floorplan_narrow_channel"
build = "python3 tests/faults/floorplan_narrow_channel.py build/regfile/flow 2430"
command = "make regfile-check-floorplan REGFILE_MAKE_FLAGS='-o build/regfile/flow/kirtle_npa_placed.def'"
says = "channel of pair 1 is"
needs = ["build/regfile/flow/kirtle_npa_placed.def", "build/regfile/flow/scan_chains_placed.txt"]
release = true

# TX pin on the west edge
[[fault]]
name = "regfile_floorplan_tx_pin_west"
build = "python3 tests/faults/floorplan_tx_pin_west.py build/regfile/flow"
command = "make regfile-check-floorplan REGFILE_MAKE_FLAGS='-o build/regfile/flow/kirtle_npa_placed.def'"
says = "port tx_valid is on the west edge"
needs = ["build/regfile/flow/kirtle_npa_placed.def", "build/regfile/flow/scan_chains_placed.txt"]

# Two RX pins swapped in the pin file of the placed layout
[[fault]]
name = "regfile_pin_order_swapped"
build = "python3 tests/faults/pin_order_swap.py build/regfile/checks/placed_pins.txt"
command = "make -o build/regfile/checks/placed_pins.txt regfile-pin-positions"
says = "pin_order_compare: FAIL"
needs = ["build/regfile/checks/placed_pins.txt", "build/regfile/flow/kirtle_npa_placed.def"]
release = true

# Lane stack one row (0.27 um) above release 1.0's box, rebuilds the
# placement: every RX pin moves with its fence
[[fault]]
name = "regfile_lane_fence_one_row_off"
patch = "tests/faults/rf_lane_fence_one_row_off.patch"
build = "make regfile-place-def"
command = "make regfile-pin-positions"
says = "pin_order_compare: FAIL"
release = true

# TX flop on the coefficient macro
[[fault]]
name = "regfile_place_cell_on_macro"
build = "python3 tests/faults/place_cell_on_macro.py build/regfile/flow u_coef_store.u_ram.u_macro"
command = "make regfile-check-place REGFILE_MAKE_FLAGS='-o build/regfile/flow/kirtle_npa_placed.def'"
says = "FAIL: placement is not legal"
needs = ["build/regfile/flow/kirtle_npa_placed.def"]

# Chain 3 skips a flop, in the placed netlist with the chains of the first
# stitching
[[fault]]
name = "regfile_scan_bypassed_flop"
build = "python3 tests/faults/scan_bypassed_flop.py build/regfile/flow scan_chains_placed.txt"
command = "make regfile-scan-shift REGFILE_MAKE_FLAGS='-o build/regfile/flow/kirtle_npa_placed.v'"
says = "chain 3: the first known bit left"
needs = ["build/regfile/flow/kirtle_npa_placed.v", "build/regfile/flow/scan_chains_placed.txt"]

# TX frame state out of reset
[[fault]]
name = "regfile_fourstate_unreset_flop"
patch = "tests/faults/fourstate_unreset_flop.patch"
build = "make regfile-src"
command = "make regfile-four-state"
says = "tb_four_state_ones: failed"

# Clock gates closed in reset (R6)
[[fault]]
name = "regfile_r6_gate_closed_in_reset_four_state"
patch = "tests/faults/r6_gate_closed_in_reset.patch"
build = "make regfile-src"
command = "make regfile-four-state"
says = "tb_four_state: failed"

# TX launch on every ACLK edge (R2). The launch flops stay on their ungated
# leaf, as in release 1.3, so the release's fault applies as it is.
[[fault]]
name = "regfile_r2_launch_every_edge"
patch = "tests/faults/r2_launch_every_edge.patch"
build = "make regfile-src"
fails = "bench"

# RX pins beside the band (R9), rebuilds the placement
[[fault]]
name = "regfile_r9_rx_pins_beside_band"
patch = "tests/faults/r9_rx_pins_beside_band.patch"
build = "make regfile-place-def"
command = "make regfile-check-floorplan"
says = "lies beside the macro band"
release = true

# Chain ends on a lane flop (D3), rebuilds the routed layout. The chains are
# stitched again after the tree, so the fault breaks the end rule of both
# stitchings.
[[fault]]
name = "regfile_d3_chain_ends_on_lane"
patch = "tests/faults/lp_d3_chain_ends_on_lane.patch"
build = "make regfile-route-def ROUTE_CORES=4"
fails = "crossings"
release = true

# Hand-off models with a short ACLK latency
[[fault]]
name = "regfile_handoff_short_latency"
build = "tclsh tests/faults/handoff_short_latency.tcl build/regfile/handoff"
command = "make regfile-check-handoff"
says = "aclk latency: model optimistic"
needs = ["build/regfile/handoff/kirtle_npa.gds", "build/regfile/handoff/kirtle_npa.v",
         "build/regfile/handoff/kirtle_npa.spef", "build/regfile/flow/kirtle_npa_routed.def"]

# Fast model without rxc_pkt
[[fault]]
name = "regfile_handoff_missing_pin"
build = "tclsh tests/faults/handoff_missing_pin.tcl build/regfile/handoff"
command = "make regfile-check-handoff"
says = "fast Liberty lacks port rxc_pkt"
needs = ["build/regfile/handoff/kirtle_npa.gds", "build/regfile/handoff/kirtle_npa.v",
         "build/regfile/handoff/kirtle_npa.spef", "build/regfile/flow/kirtle_npa_routed.def"]

# ============================================================================
# Faults of release 1.3's clock gates
# ============================================================================
# Each drops one term of one gate's enable in the derivative's sources, and
# the locked testbench must catch the missed loads.

# Solver bank word gate without its multiply-add result term
[[fault]]
name = "regfile_bank_mac_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_bank_mac_term build/regfile/src/rtl"
fails = "bench"

# Bank word gate without the history rows of the steal reads
[[fault]]
name = "regfile_bank_history_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_bank_history_term build/regfile/src/rtl"
fails = "bench"

# Bank word gate without the window rows of the steal reads
[[fault]]
name = "regfile_bank_window_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_bank_window_term build/regfile/src/rtl"
fails = "bench"

# Hit counter gate without the clear at a close
[[fault]]
name = "regfile_hits_clear_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_hits_clear_term build/regfile/src/rtl"
fails = "bench"

# Hit counter gate without the hit of its condition
[[fault]]
name = "regfile_hits_count_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_hits_count_term build/regfile/src/rtl"
fails = "bench"

# First-hit mask gate without the first hit
[[fault]]
name = "regfile_mask_first_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_mask_first_term build/regfile/src/rtl"
fails = "bench"

# First-hit mask gate without the clear at a close
[[fault]]
name = "regfile_mask_clear_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_mask_clear_term build/regfile/src/rtl"
fails = "bench"

# Overflow flag gate without the overflow
[[fault]]
name = "regfile_flags_overflow_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_flags_overflow_term build/regfile/src/rtl"
fails = "bench"

# Tap gate without the TAP write
[[fault]]
name = "regfile_tap_write_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_tap_write_term build/regfile/src/rtl"
fails = "bench"

# Tap gate without the close update
[[fault]]
name = "regfile_tap_update_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_tap_update_term build/regfile/src/rtl"
fails = "bench"

# Coefficient read register gate without the macro read
[[fault]]
name = "regfile_coef_read_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_coef_read_term build/regfile/src/rtl"
fails = "bench"

# Event counter gates without their events
[[fault]]
name = "regfile_counter_event_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_counter_event_term build/regfile/src/rtl"
fails = "bench"

# Response queue entry gate without the fill of a coefficient read
[[fault]]
name = "regfile_entry_fill_term"
build = "make regfile-src && python3 tests/faults/lp_gate_term.py lp_entry_fill_term build/regfile/src/rtl"
fails = "bench"

# ============================================================================
# Faults of the derivative's memories
# ============================================================================
# Coefficient wrapper that enables the read port on a write access as well
[[fault]]
name = "regfile_coef_read_on_write"
build = "make regfile-src && python3 tests/faults/rf_coef_read_on_write.py build/regfile/src/rtl"
command = "make regfile-lockstep"
says = "BENCH FAIL"

# Constraints whose typical-view derate names release 1.3's macros only
[[fault]]
name = "regfile_derate_old_macros"
patch = "tests/faults/rf_derate_old_macros.patch"
fails = "sdc"

# ============================================================================
# Faults of the own monitors
# ============================================================================
# Covariance macro read enable tied to 1 in the wrapper, the mutants check's
# survivor 22 on all eight macros. The locked testbench passes it, because
# the accumulator uses its read word only after a real read.
[[fault]]
name = "regfile_cov_read_enable_stuck"
build = "make regfile-src && python3 tests/faults/rf_cov_read_enable_stuck.py build/regfile/src/rtl"
command = "make regfile-access-monitor"
says = "ren_in 1, expected 0 (no read scheduled)"

# Covariance macro write enable held one cycle after each write
[[fault]]
name = "regfile_write_enable_long"
build = "make regfile-src && python3 tests/faults/rf_write_enable_long.py build/regfile/src/rtl"
command = "make regfile-access-monitor"
says = "wen_in 1, expected 0 (no write scheduled)"

# TX takes the coefficient read register in the cycle of its load, before
# the first load after a reset
[[fault]]
name = "regfile_read_before_load"
build = "make regfile-src && python3 tests/faults/lp_read_before_load.py build/regfile/src/rtl"
command = "make regfile-load-monitor"
says = "read by the TX stream, not loaded since the reset"

# Write clock pin of covariance macro 6 moved to the next clock net of the
# routed DEF
[[fault]]
name = "regfile_macro_clock_pin_moved"
build = "python3 tests/faults/macro_clock_pin_moved.py build/regfile/flow/kirtle_npa_routed.def"
command = "make regfile-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/regfile/flow/kirtle_npa_routed.def"]

# Covariance macro 7 removed from the components and nets of the routed DEF
[[fault]]
name = "regfile_macro_removed"
build = "python3 tests/faults/macro_removed.py build/regfile/flow/kirtle_npa_routed.def"
command = "make regfile-macro-clock-pins"
says = "macro_clock_pins: FAIL"
needs = ["build/regfile/flow/kirtle_npa_routed.def"]

# Power over the sample phase of the workload run, release 1.3's window:
# from the first sample word (RX word 49 of the workload case) at the pins
# to the end of the last (word 12,603), by the bench's drive times at seed 1.
[power]
from_ns = 60.1
to_ns = 11472.8
