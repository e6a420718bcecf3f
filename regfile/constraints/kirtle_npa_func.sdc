# ============================================================================
# kirtle_npa_func.sdc
# Functional mode constraints, ps and fF
# ============================================================================

set aclk_period     909.0
set tclk_period     [expr {2 * $aclk_period}]
set core_budget     [expr {0.25 * $aclk_period}]
set crossing_bound  $aclk_period

# ============================================================================
# Clocks
# ============================================================================

# Core and RX lane clocks
create_clock -name aclk  -period $aclk_period [get_ports aclk]
create_clock -name rclk0 -period $aclk_period [get_ports rclk0]
create_clock -name rclkc -period $aclk_period [get_ports rclkc]
create_clock -name rclk1 -period $aclk_period [get_ports rclk1]

# TX clock
set tclk_buffer [get_pins -of_objects [get_nets tclk] -filter "direction == output"]

# tclk_div is defined on the pin buffer after the divider flop, because the
# tree builder stops on a clock defined on a register output. The buffer is
# found as the driver of the tclk port, whatever its instance is called.
create_generated_clock -name tclk_div -source [get_ports aclk] -divide_by 2 $tclk_buffer
create_generated_clock -name tclk -source $tclk_buffer -master_clock tclk_div \
    -divide_by 1 [get_ports tclk]

# Uncertainty
set_clock_uncertainty -setup 27.3 [get_clocks {aclk rclk0 rclkc rclk1}]
set_clock_uncertainty -setup 54.5 [get_clocks {tclk_div tclk}]
set_clock_uncertainty -hold  10.0 [all_clocks]

# Propagation after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# scan_mode = 0 sets each test clock mux to its lane's RCLK and keeps ACLK
# off the lane flops.
set_case_analysis 0 [get_ports scan_mode]

set lane_clock_muxes [get_cells {*u_clock_mux_*.u_mux_cell}]

# The timer lets ACLK through the first input of each test clock mux even
# with that input's term held at 0, so every lane flop would carry both
# clocks. The arc is cut to leave each lane on its own RCLK.
set_disable_timing -from A1 -to Y $lane_clock_muxes

# The layout flow sets ::scan_en_free to leave the shift enable switching,
# so that its hold repair also covers the chain paths into the scan inputs.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # scan_en = 0 selects the functional input of every scan flop and holds
    # the test enable of every clock gate low.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Environment
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their cells take a 10% derate
# at every corner.
set sram_cells [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# RX lanes (west edge)
# ============================================================================

# Each lane is timed against its own RCLK at the pin. The data are
# centre-aligned, changing 455 ps +/- 45 ps after the clock edge.
set rx0_ports [get_ports {rx0_data[*]}]
set rxc_ports [get_ports {rxc_tbit[*] rxc_valid rxc_pkt}]
set rx1_ports [get_ports {rx1_data[*]}]

set_input_delay -clock rclk0 -max 500.0 $rx0_ports
set_input_delay -clock rclk0 -min 410.0 $rx0_ports
set_input_delay -clock rclkc -max 500.0 $rxc_ports
set_input_delay -clock rclkc -min 410.0 $rxc_ports
set_input_delay -clock rclk1 -max 500.0 $rx1_ports
set_input_delay -clock rclk1 -min 410.0 $rx1_ports

# ============================================================================
# TX link (east edge)
# ============================================================================

# The detector needs 700 ps setup and 500 ps hold at the pins, against TCLK
# at its own pin.
set tx_ports [get_ports {tx_data[*] tx_valid tx_resp}]

set_output_delay -clock tclk -max  700.0 $tx_ports
set_output_delay -clock tclk -min -500.0 $tx_ports

set tx_launch [get_fanin -to $tx_ports -flat -startpoints_only -only_cells]

# The TX launch flops load only on the ACLK edge on which TCLK falls, which
# the testbench asserts on every run. The timer also launches them on the
# edge on which TCLK rises and checks hold against that same TCLK edge. The
# hold check is moved one ACLK cycle back, to the TCLK edge before the real
# launch.
set_multicycle_path -hold 1 -start -from $tx_launch -to $tx_ports

# ============================================================================
# Core ports (north edge)
# ============================================================================

# Scan and test ports take a quarter of the ACLK period, counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set aclk_mean [at_mean_arrival aclk]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$aclk_mean -max $core_budget $scan_inputs
set_input_delay  {*}$aclk_mean -min 0.0          $scan_inputs
set_output_delay {*}$aclk_mean -max $core_budget $scan_outputs
set_output_delay {*}$aclk_mean -min 0.0          $scan_outputs

# rst_n is asynchronous to every clock and enters only the two-flop reset
# synchronizers of each domain. Its delay to them is bounded to one ACLK
# period instead of being timed against a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Clock crossings
# ============================================================================

foreach lane_clock {rclk0 rclkc rclk1} {
    # Gray write pointers enter two-flop synchronizers on ACLK, and the FIFO
    # words are read only after their pointer has passed the synchronizer.
    # Both are bounded to one ACLK period, so a word has settled at the read
    # side before its pointer leaves the synchronizer.
    set_max_delay $crossing_bound -ignore_clock_latency \
        -from [get_clocks $lane_clock] -to [get_clocks aclk]
    set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks aclk]

    # The lane reset request from ACLK enters the lane's two-flop reset
    # synchronizer, bounded like the pointers.
    set_max_delay $crossing_bound -ignore_clock_latency \
        -from [get_clocks aclk] -to [get_clocks $lane_clock]
    set_false_path -hold -from [get_clocks aclk] -to [get_clocks $lane_clock]
}
