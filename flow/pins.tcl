# ============================================================================
# pins.tcl
# Port placement of kirtle_npa by edge
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Track grids of the pin layers, as {origin pitch} in um
proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

proc on_track {value grid} {
  lassign $grid origin pitch
  return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins are spread evenly over a span, on tracks, in the order given.
proc place_edge {pins layer axis fixed low high} {
  set grid  [track_grid $layer $axis]
  set count [llength $pins]
  set step  [expr {($high - $low) / double($count)}]
  if {$step < 2 * [lindex $grid 1]} {
    utl::error FLW 931 "$count pins do not fit between $low and $high um on $layer."
  }
  set size [expr {$axis eq "x" ? {0.024 0.3} : {0.3 0.024}}]
  for {set index 0} {$index < $count} {incr index} {
    set along [on_track [expr {$low + ($index + 0.5) * $step}] $grid]
    set location [expr {$axis eq "x" ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc region_span {name} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 932 "Region $name is missing, so its pins have no place."
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# West: RX lanes
# ----------------------------------------------------------------------------
# Each lane's pins span its own fence, north to south, with the lane clock in
# the middle of its data pins.
set lane_0 [concat [bus rx0_data 31 16] rclk0 [bus rx0_data 15 0]]
set lane_c [concat rxc_pkt rxc_valid [bus rxc_tbit 7 5] rclkc [bus rxc_tbit 4 0]]
set lane_1 [concat [bus rx1_data 31 16] rclk1 [bus rx1_data 15 0]]

foreach {name pins} [list rx_lane_0 $lane_0 rx_lane_c $lane_c rx_lane_1 $lane_1] {
  lassign [region_span $name] low high
  place_edge [lreverse $pins] M4 y 0 $low $high
}

# ----------------------------------------------------------------------------
# East: TX
# ----------------------------------------------------------------------------
# TCLK leaves in the middle of the data pins, beside the launch flops.
set tx_pins [concat tx_resp tx_valid [bus tx_data 15 9] tclk [bus tx_data 8 0]]
lassign [region_span tx] low high
place_edge [lreverse $tx_pins] M4 y $die_ux $low $high

# TCLK leaves through its own kit buffer, on which tclk_div is defined. The
# buffer and its net are kept as they are, so that no port buffer or repair
# adds delay to the forwarded clock.
set tclk_net [[$block findBTerm tclk] getNet]
$tclk_net setDoNotTouch 1
foreach iterm [$tclk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# North: clock, reset and scan
# ----------------------------------------------------------------------------
# The clock enters at the middle of the north edge with the reset and test
# controls beside it. Each chain's input and output pair stands over one
# eighth of the core, where the stitching puts that chain.
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set centre  [expr {$core_lx + $core_w / 2.0}]
place_edge {scan_mode rst_n aclk scan_en} M5 x $die_uy [expr {$centre - 2.0}] [expr {$centre + 2.0}]

set chains $::env(SCAN_CHAIN_COUNT)
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$core_lx + ($chain + 0.5) * $core_w / $chains}]
  place_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 x $die_uy \
    [expr {$slot - 1.0}] [expr {$slot + 1.0}]
}

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 933 "Port [$bterm getName] has no place in the pin plan."
  }
}
