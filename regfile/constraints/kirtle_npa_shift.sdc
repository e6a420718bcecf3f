# ============================================================================
# kirtle_npa_shift.sdc
# Scan shift mode constraints, ps and fF
# ============================================================================

set aclk_period     5000.0
set port_budget     [expr {0.25 * $aclk_period}]
set reset_bound     909.0

# ============================================================================
# Clocks
# ============================================================================

# ACLK reaches every flop in shift, the lane flops through their test clock
# muxes. TCLK is left as a plain output of its divider flop.
create_clock -name aclk -period $aclk_period [get_ports aclk]

# Uncertainty
set_clock_uncertainty -setup 150.0 [get_clocks aclk]
set_clock_uncertainty -hold  10.0  [get_clocks aclk]

# Propagation after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# scan_mode = 1 switches each lane's test clock mux to ACLK. The select must
# not change while the clocks run, and scan_en stays free for the shift paths.
set_case_analysis 1 [get_ports scan_mode]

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
# Ports
# ============================================================================

# Every clocked port takes a quarter of the shift period, counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set aclk_mean [at_mean_arrival aclk]

set data_inputs  [get_ports {scan_en scan_in[*] rx0_data[*] rxc_tbit[*] rxc_valid rxc_pkt \
                             rx1_data[*]}]
set data_outputs [all_outputs]

set_input_delay  {*}$aclk_mean -max $port_budget $data_inputs
set_input_delay  {*}$aclk_mean -min 0.0          $data_inputs
set_output_delay {*}$aclk_mean -max $port_budget $data_outputs
set_output_delay {*}$aclk_mean -min 0.0          $data_outputs

# rst_n is asynchronous to every clock and enters only the two-flop reset
# synchronizers. Its delay to them is bounded to one ACLK period of the
# functional mode instead of being timed against a clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
