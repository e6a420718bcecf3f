# ============================================================================
# kirtle_npa_func.sdc
# Functional mode constraints of the routed block
# ============================================================================
# Written by make handoff from the routed layout. Clocks are propagated,
# and port budgets count from the register nearest the mean clock
# arrival at the typical corner. The reason for each exception is given in
# the block's own constraints of the same mode. Times in ps, loads in fF.
###############################################################################
# Created by write_sdc
###############################################################################
current_design kirtle_npa
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name aclk -period 909.000000 [get_ports {aclk}]
set_clock_uncertainty -setup 27.300000 aclk
set_clock_uncertainty -hold 10.000000 aclk
set_propagated_clock [get_clocks {aclk}]
create_clock -name rclk0 -period 909.000000 [get_ports {rclk0}]
set_clock_uncertainty -setup 27.300000 rclk0
set_clock_uncertainty -hold 10.000000 rclk0
set_propagated_clock [get_clocks {rclk0}]
create_clock -name rclkc -period 909.000000 [get_ports {rclkc}]
set_clock_uncertainty -setup 27.300000 rclkc
set_clock_uncertainty -hold 10.000000 rclkc
set_propagated_clock [get_clocks {rclkc}]
create_clock -name rclk1 -period 909.000000 [get_ports {rclk1}]
set_clock_uncertainty -setup 27.300000 rclk1
set_clock_uncertainty -hold 10.000000 rclk1
set_propagated_clock [get_clocks {rclk1}]
create_generated_clock -name tclk_div -source [get_ports {aclk}] -divide_by 2 [get_pins {u_tx.u_tclk_buf.u_cell/Y}]
set_clock_uncertainty -setup 54.500000 tclk_div
set_clock_uncertainty -hold 10.000000 tclk_div
set_propagated_clock [get_clocks {tclk_div}]
create_generated_clock -name tclk -source [get_pins {u_tx.u_tclk_buf.u_cell/Y}] -master_clock [get_clocks {tclk_div}] -divide_by 1 [get_ports {tclk}]
set_clock_uncertainty -setup 54.500000 tclk
set_clock_uncertainty -hold 10.000000 tclk
set_propagated_clock [get_clocks {tclk}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[0]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[0]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[10]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[10]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[11]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[11]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[12]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[12]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[13]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[13]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[14]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[14]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[15]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[15]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[16]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[16]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[17]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[17]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[18]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[18]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[19]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[19]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[1]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[1]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[20]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[20]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[21]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[21]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[22]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[22]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[23]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[23]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[24]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[24]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[25]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[25]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[26]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[26]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[27]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[27]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[28]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[28]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[29]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[29]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[2]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[2]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[30]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[30]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[31]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[31]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[3]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[3]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[4]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[4]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[5]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[5]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[6]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[6]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[7]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[7]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[8]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[8]}]
set_input_delay 410.000000 -clock [get_clocks {rclk0}] -min -add_delay [get_ports {rx0_data[9]}]
set_input_delay 500.000000 -clock [get_clocks {rclk0}] -max -add_delay [get_ports {rx0_data[9]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[0]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[0]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[10]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[10]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[11]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[11]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[12]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[12]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[13]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[13]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[14]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[14]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[15]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[15]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[16]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[16]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[17]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[17]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[18]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[18]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[19]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[19]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[1]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[1]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[20]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[20]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[21]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[21]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[22]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[22]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[23]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[23]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[24]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[24]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[25]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[25]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[26]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[26]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[27]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[27]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[28]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[28]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[29]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[29]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[2]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[2]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[30]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[30]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[31]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[31]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[3]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[3]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[4]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[4]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[5]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[5]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[6]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[6]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[7]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[7]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[8]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[8]}]
set_input_delay 410.000000 -clock [get_clocks {rclk1}] -min -add_delay [get_ports {rx1_data[9]}]
set_input_delay 500.000000 -clock [get_clocks {rclk1}] -max -add_delay [get_ports {rx1_data[9]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_pkt}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_pkt}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[0]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[0]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[1]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[1]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[2]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[2]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[3]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[3]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[4]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[4]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[5]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[5]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[6]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[6]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_tbit[7]}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_tbit[7]}]
set_input_delay 410.000000 -clock [get_clocks {rclkc}] -min -add_delay [get_ports {rxc_valid}]
set_input_delay 500.000000 -clock [get_clocks {rclkc}] -max -add_delay [get_ports {rxc_valid}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.000000 -clock [get_clocks {aclk}] -min -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 227.250000 -clock [get_clocks {aclk}] -max -add_delay -reference_pin [get_pins {u_cov_accum.g_entry[16].u_entry.history1_q[6]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[0]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[0]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[10]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[10]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[11]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[11]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[12]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[12]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[13]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[13]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[14]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[14]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[15]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[15]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[1]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[1]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[2]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[2]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[3]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[3]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[4]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[4]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[5]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[5]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[6]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[6]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[7]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[7]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[8]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[8]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_data[9]}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_data[9]}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_resp}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_resp}]
set_output_delay -500.000000 -clock [get_clocks {tclk}] -min -add_delay [get_ports {tx_valid}]
set_output_delay 700.000000 -clock [get_clocks {tclk}] -max -add_delay [get_ports {tx_valid}]
set_disable_timing -from {A1} -to {Y} [get_cells {u_rx_frontend.u_clock_mux_0.u_mux_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {u_rx_frontend.u_clock_mux_1.u_mux_cell}]
set_disable_timing -from {A1} -to {Y} [get_cells {u_rx_frontend.u_clock_mux_c.u_mux_cell}]
set_multicycle_path -hold\
    -from [list [get_cells {u_tx.tx_data_q[0]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[10]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[11]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[12]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[13]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[14]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[15]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[1]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[2]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[3]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[4]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[5]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[6]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[7]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[8]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_data_q[9]$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_resp_q$_SDFFE_PP0P_}]\
           [get_cells {u_tx.tx_valid_q$_SDFFE_PP0P_}]]\
    -to [list [get_ports {tx_data[0]}]\
           [get_ports {tx_data[10]}]\
           [get_ports {tx_data[11]}]\
           [get_ports {tx_data[12]}]\
           [get_ports {tx_data[13]}]\
           [get_ports {tx_data[14]}]\
           [get_ports {tx_data[15]}]\
           [get_ports {tx_data[1]}]\
           [get_ports {tx_data[2]}]\
           [get_ports {tx_data[3]}]\
           [get_ports {tx_data[4]}]\
           [get_ports {tx_data[5]}]\
           [get_ports {tx_data[6]}]\
           [get_ports {tx_data[7]}]\
           [get_ports {tx_data[8]}]\
           [get_ports {tx_data[9]}]\
           [get_ports {tx_resp}]\
           [get_ports {tx_valid}]] 1
set_max_delay -ignore_clock_latency\
    -from [get_clocks {aclk}]\
    -to [get_clocks {rclk0}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {aclk}]\
    -to [get_clocks {rclk1}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {aclk}]\
    -to [get_clocks {rclkc}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rclk0}]\
    -to [get_clocks {aclk}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rclk1}]\
    -to [get_clocks {aclk}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rclkc}]\
    -to [get_clocks {aclk}] 909.000000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 909.000000
set_false_path -hold\
    -from [get_clocks {aclk}]\
    -to [list [get_clocks {rclk0}]\
           [get_clocks {rclk1}]\
           [get_clocks {rclkc}]]
set_false_path -hold\
    -from [list [get_clocks {rclk0}]\
           [get_clocks {rclk1}]\
           [get_clocks {rclkc}]]\
    -to [get_clocks {aclk}]
set_false_path -hold\
    -from [get_ports {rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.000000 [get_ports {tclk}]
set_load -pin_load 10.000000 [get_ports {tx_resp}]
set_load -pin_load 10.000000 [get_ports {tx_valid}]
set_load -pin_load 10.000000 [get_ports {scan_out[7]}]
set_load -pin_load 10.000000 [get_ports {scan_out[6]}]
set_load -pin_load 10.000000 [get_ports {scan_out[5]}]
set_load -pin_load 10.000000 [get_ports {scan_out[4]}]
set_load -pin_load 10.000000 [get_ports {scan_out[3]}]
set_load -pin_load 10.000000 [get_ports {scan_out[2]}]
set_load -pin_load 10.000000 [get_ports {scan_out[1]}]
set_load -pin_load 10.000000 [get_ports {scan_out[0]}]
set_load -pin_load 10.000000 [get_ports {tx_data[15]}]
set_load -pin_load 10.000000 [get_ports {tx_data[14]}]
set_load -pin_load 10.000000 [get_ports {tx_data[13]}]
set_load -pin_load 10.000000 [get_ports {tx_data[12]}]
set_load -pin_load 10.000000 [get_ports {tx_data[11]}]
set_load -pin_load 10.000000 [get_ports {tx_data[10]}]
set_load -pin_load 10.000000 [get_ports {tx_data[9]}]
set_load -pin_load 10.000000 [get_ports {tx_data[8]}]
set_load -pin_load 10.000000 [get_ports {tx_data[7]}]
set_load -pin_load 10.000000 [get_ports {tx_data[6]}]
set_load -pin_load 10.000000 [get_ports {tx_data[5]}]
set_load -pin_load 10.000000 [get_ports {tx_data[4]}]
set_load -pin_load 10.000000 [get_ports {tx_data[3]}]
set_load -pin_load 10.000000 [get_ports {tx_data[2]}]
set_load -pin_load 10.000000 [get_ports {tx_data[1]}]
set_load -pin_load 10.000000 [get_ports {tx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rclk0}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rclk1}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rclkc}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_pkt}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx0_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rx1_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rxc_tbit[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
