# ============================================================================
# kirtle_npa_context.sdc
# kirtle_npa instance constraints for a chip top
# ============================================================================
# Written by make handoff from the functional constraints of the routed
# block, for a top that reads its Liberty model. The top sets
# kirtle_npa_instance to the instance's name before reading this file, and
# kirtle_npa_clocks to its own names for aclk, rclk0, rclkc, rclk1 and tclk
# where they differ. Times in ps.

if {![info exists kirtle_npa_instance]} {
    error "set kirtle_npa_instance to the name of the kirtle_npa instance"
}
set npa $kirtle_npa_instance
set npa_clock [dict create aclk aclk rclk0 rclk0 rclkc rclkc rclk1 rclk1 tclk tclk]
if {[info exists kirtle_npa_clocks]} {
    set npa_clock [dict merge $npa_clock $kirtle_npa_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional operation holds scan_mode and scan_en at 0, as the model was
# written. scan_mode = 0 keeps every lane on its own RCLK.
set_case_analysis 0 [get_pins $npa/scan_mode]
set_case_analysis 0 [get_pins $npa/scan_en]

# The model's arcs carry the block's own early and late derates, so the
# top's derates are kept off the instance.
set_timing_derate -cell_delay -early 1.0 [get_cells $npa]
set_timing_derate -cell_delay -late  1.0 [get_cells $npa]

# rst_n is asynchronous to every clock and enters only the block's two-flop
# reset synchronizers. Its delay is bounded to one aclk period instead of
# being timed against a clock.
set_max_delay 909 -ignore_clock_latency -through [get_pins $npa/rst_n]
set_false_path -hold -through [get_pins $npa/rst_n]

# ============================================================================
# TX clock
# ============================================================================

# tclk is aclk divided by 2 inside the block. The model's arc from aclk to
# tclk holds the divider flop and the pin buffer, so the generated clock
# takes its latency from the top's aclk. The master is named, because the
# timer's search does not end where two clocks reach the aclk pin.
create_generated_clock -name [dict get $npa_clock tclk] -divide_by 2 \
    -source [get_pins $npa/aclk] -master_clock [get_clocks [dict get $npa_clock aclk]] \
    [get_pins $npa/tclk]
set_clock_uncertainty -setup 54.5 [get_clocks [dict get $npa_clock tclk]]
set_clock_uncertainty -hold  10 [get_clocks [dict get $npa_clock tclk]]
set_propagated_clock [get_clocks [dict get $npa_clock tclk]]

# ============================================================================
# RX windows (west edge)
# ============================================================================

# The equalizer's data must change 410 ps to 500 ps after the RCLK edge
# of their lane at the block pins. Each window is an output delay on the
# block's input pins against the lane's RCLK pin, so that the top's paths
# from the equalizer end there, with setup at the next RCLK edge and hold at
# the one before, as for data launched half a period ahead. Note that the
# timer then leaves out the model's own checks at those pins, which the
# window covers.
set npa_rclk0_pins [get_pins $npa/rx0_data\[*\]]
set npa_rclkc_pins [get_pins [list $npa/rxc_pkt $npa/rxc_tbit\[*\] $npa/rxc_valid]]
set npa_rclk1_pins [get_pins $npa/rx1_data\[*\]]
set_output_delay -clock [get_clocks [dict get $npa_clock rclk0]] \
    -reference_pin [get_pins $npa/rclk0] -max 409 $npa_rclk0_pins
set_output_delay -clock [get_clocks [dict get $npa_clock rclk0]] \
    -reference_pin [get_pins $npa/rclk0] -min -410 $npa_rclk0_pins
set_output_delay -clock [get_clocks [dict get $npa_clock rclkc]] \
    -reference_pin [get_pins $npa/rclkc] -max 409 $npa_rclkc_pins
set_output_delay -clock [get_clocks [dict get $npa_clock rclkc]] \
    -reference_pin [get_pins $npa/rclkc] -min -410 $npa_rclkc_pins
set_output_delay -clock [get_clocks [dict get $npa_clock rclk1]] \
    -reference_pin [get_pins $npa/rclk1] -max 409 $npa_rclk1_pins
set_output_delay -clock [get_clocks [dict get $npa_clock rclk1]] \
    -reference_pin [get_pins $npa/rclk1] -min -410 $npa_rclk1_pins

# ============================================================================
# TX window (east edge)
# ============================================================================

# The detector needs 700 ps setup and 500 ps hold at the block pins, against
# tclk at its pin.
set npa_tx_pins [get_pins [list $npa/tx_data\[*\] $npa/tx_resp $npa/tx_valid]]
set_output_delay -clock [get_clocks [dict get $npa_clock tclk]] \
    -reference_pin [get_pins $npa/tclk] -max 700 $npa_tx_pins
set_output_delay -clock [get_clocks [dict get $npa_clock tclk]] \
    -reference_pin [get_pins $npa/tclk] -min -500 $npa_tx_pins

# The TX launch flops load only on the aclk edge on which tclk falls. The
# timer also launches them on the edge on which tclk rises and checks hold
# against that same tclk edge, so the hold check is moved one aclk cycle
# back, to the tclk edge before the real launch. The model carries no path
# exceptions, so the top applies this one through the TX pins, to the
# window and to the detector alike.
set_multicycle_path -hold 1 -start -through $npa_tx_pins
