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
