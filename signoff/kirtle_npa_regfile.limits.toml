# Kirtle-NPA register-file derivative sign-off limits: the requirements at 1.1 GHz with every macro a 128x64 two-port register file, in release 1.0's slot. Locked: the project keeps an equal copy.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate (requirement 2)

[timing]
max_delay_ns = 0.909                # longest bound on a crossing or an asynchronous input: one ACLK period

# Clocks (requirement 3). The first entry that matches a clock binds, so the narrow ones come first.
[[timing.clock]]                    # scan shift: every flop on ACLK at 200 MHz
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]     # hold 10 ps, setup 3% of the period

[[timing.clock]]                    # TCLK in shift mode, if the shift SDC defines it: ACLK / 2
name = ["tclk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

[[timing.clock]]                    # TCLK: ACLK / 2 on the block, and its forwarded copy on the tclk pin
name = ["tclk*"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.0545]

[[timing.clock]]                    # ACLK and the three RCLK copies, 1.1 GHz
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

# Ports (requirement 4).
[[timing.port]]                     # RX lanes: data changes at T/2 +/- 45 ps from the lane's RCLK edge at the pins
name = ["rx0_*", "rx1_*", "rxc_*"]
modes = ["func"]
input_ns = [0.410, 0.500]
against = "pin"

[[timing.port]]                     # TX to the detector: 700 ps setup, 500 ps hold at the pins, against TCLK at its pin
name = ["tx_*"]
modes = ["func"]
output_ns = [-0.500, 0.700]
against = "pin"

[[timing.port]]                     # every other port and mode (scan, shift): a quarter of its clock's period
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5                   # static drop per rail (requirement 5)

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the grid

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }   # every macro a two-port register file: 1.5 mW each (requirement 5), the coefficient macro included

[[goal]]                            # all 16 conditions solved within 4,000 cycles of a window closing
figure = "bench_solve_cycles"
max = 4000

[[goal]]                            # one vector per cycle, less the skips the requirements allow
figure = "bench_vector_shortfall"
max = 0

[[goal]]                            # release 1.0's slot: 1.3:1 core 141.4 x 108.7 um, 2.16 um margins (a drop-in)
figure = "die_area_um2"
min = 16400
max = 16550
