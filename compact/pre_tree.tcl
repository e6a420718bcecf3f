# ============================================================================
# pre_tree.tcl
# Gate copies and macro pins, then the RX lane trees on their own options
# ============================================================================

source $::env(FLOW_CTS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Capture flops by their pins
# ----------------------------------------------------------------------------
# Each RX data pin drives its capture flop through a port buffer. The placer
# put them anywhere in the lane's fence, so the wires from the pin and the
# buffer varied by up to 3 fF and the lane's data arrivals by about 20 ps.
# Buffer and flop go into the row of their pin at the fence's west edge,
# with room between them for the matched delay chain of the tree stage.
set chain_width 0
foreach master_name [split $::env(LANE_DELAY_CELLS) ,] {
  incr chain_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx0_data|rx1_data|rxc_tbit|rxc_valid|rxc_pkt)} [$bterm getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set port_buffer [[lindex $loads 0] getInst]
  set flop_inputs {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flop_inputs $iterm
    }
  }
  if {[llength $loads] != 1 || [llength $flop_inputs] != 1
      || ![[[[lindex $flop_inputs 0] getInst] getMaster] isSequential]} {
    utl::error FLW 987 "[$bterm getName] does not reach one capture flop through one port buffer."
  }
  set flop  [[lindex $flop_inputs 0] getInst]
  set group [$flop getGroup]
  if {$group eq "NULL"} {
    utl::error FLW 988 "Capture flop [$flop getName] is in no lane fence."
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach row $rows {
    lassign $row row_y orient
    if {$row_y < [$fence yMin] || $row_y >= [$fence yMax]} {
      continue
    }
    if {$best eq "" || abs($row_y + $half_row - $pin_y) < abs([lindex $best 0] + $half_row - $pin_y)} {
      set best $row
    }
  }
  lassign $best row_y orient
  $group addInst $port_buffer
  $port_buffer setOrient $orient
  $port_buffer setLocation [$fence xMin] $row_y
  $flop setOrient $orient
  $flop setLocation [expr {[$fence xMin] + [[$port_buffer getMaster] getWidth] + $chain_width}] $row_y
  incr placed
}
utl::report "Capture flops placed by their pins: $placed"
detailed_placement

# The builder takes each lane's tree below its test clock mux as a branch of
# aclk, so the aclk tree's slew aim reached the lanes in release 1.3 and
# gave them uneven trees. The three lanes are built first, on their own
# options, and the aclk tree is then built around them.
set lane_nets {}
foreach lane {0 c 1} {
  set mux [[ord::get_db_block] findInst u_rx_frontend.u_clock_mux_$lane.u_mux_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 986 "No clock mux cell in lane $lane."
  }
  lappend lane_nets [[[$mux findITerm Y] getNet] getName]
}
set lane_buffers [split $::env(LANE_CLOCK_BUFFERS) ,]
clock_tree_synthesis -buf_list $lane_buffers -root_buf [lindex $lane_buffers 0] \
  -clk_nets $lane_nets {*}[split $::env(LANE_CTS_OPTIONS) ,]
utl::report "Lane trees built on $lane_nets"
