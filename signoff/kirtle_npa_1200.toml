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

