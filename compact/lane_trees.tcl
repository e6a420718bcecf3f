# ============================================================================
# lane_trees.tcl
# RX lane data paths matched across the three lanes
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane figures
# ----------------------------------------------------------------------------
# Clock minus data at each capture flop, as the clock report takes it, from
# placement estimates of the wires.
set ::rx_lanes {
  0 rclk0 {rx0_data[*]}
  c rclkc {rxc_tbit[*] rxc_valid rxc_pkt}
  1 rclk1 {rx1_data[*]}
}

proc lane_offsets {patterns} {
  set ports [get_ports $patterns]
  set offsets {}
  foreach data_pin [get_fanout -from $ports -flat -endpoints_only] {
    set path [lindex [find_timing_paths -from $ports -to $data_pin -path_delay max] 0]
    if {$path eq ""} {
      continue
    }
    lappend offsets [expr {([$path target_clk_delay] - [$path data_arrival_time]) * 1e12}]
  }
  return $offsets
}

proc report_lanes {label} {
  set means {}
  foreach {lane clock patterns} $::rx_lanes {
    set offsets [lsort -real [lane_offsets $patterns]]
    if {[llength $offsets] == 0} {
      utl::error FLW 981 "Lane $lane: no capture flop reached from its pins."
    }
    set sum 0.0
    foreach offset $offsets {
      set sum [expr {$sum + $offset}]
    }
    set mean [expr {$sum / [llength $offsets]}]
    dict set means $lane $mean
    utl::report [format "%s lane %s: clock - data %.1f to %.1f ps, mean %.1f ps, %d flops" \
                   $label $lane [lindex $offsets 0] [lindex $offsets end] $mean [llength $offsets]]
  }
  return $means
}

report_lanes "Lanes as built:"

# ----------------------------------------------------------------------------
# Matched input delays
# ----------------------------------------------------------------------------
# In shift mode the capture flops are clocked from aclk through the lane
# muxes, and every RX input has a zero input delay there, so hold repair
# buffers each input by its own need. It gave lanes 0 and 1 three buffers
# of mixed size and lane C two, which moved the lanes' data arrivals apart
# by up to 30 ps. Every data input gets the same chain instead, long enough
# for the lane that needs the most, and repair then adds nothing there. The
# chain joins its flop's fence, between the flop and its port buffer.
set chain_cells [split $::env(LANE_DELAY_CELLS) ,]
set chain_widths {}
foreach master_name $chain_cells {
  lappend chain_widths [[[ord::get_db] findMaster $master_name] getWidth]
}
set inserted 0
foreach {lane clock patterns} $::rx_lanes {
  foreach port [get_ports $patterns] {
    set loads [get_fanout -from $port -flat -endpoints_only]
    if {[llength $loads] != 1} {
      utl::error FLW 982 "[get_full_name $port] reaches [llength $loads] capture flops, one expected."
    }
    set name  [regsub -all {[\[\]]} [get_full_name $port] _]
    set flop  [sta::sta_to_db_inst [get_cells -of_objects $loads]]
    set pin   [$flop findITerm [get_property $loads lib_pin_name]]
    set group [$flop getGroup]
    lassign [$flop getLocation] flop_x flop_y
    for {set stage 0} {$stage < [llength $chain_cells]} {incr stage} {
      insert_buffer -buffer_cell [lindex $chain_cells $stage] -load_pins $loads \
        -buffer_name lane_delay_${name}_$stage -net_name lane_delay_${name}_$stage
      set cell [[net_driver [$pin getNet]] getInst]
      set offset [tcl::mathop::+ 0 {*}[lrange $chain_widths $stage end]]
      $cell setOrient [$flop getOrient]
      $cell setLocation [expr {$flop_x - $offset}] $flop_y
      if {$group ne "NULL"} {
        $group addInst $cell
      }
      incr inserted
    }
  }
}
utl::report "Lane input delay cells: $inserted ([join $chain_cells {, }] on each input)"

detailed_placement
estimate_parasitics -placement
report_lanes "Lanes with matched inputs:"
