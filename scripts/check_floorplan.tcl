# ============================================================================
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ============================================================================

# Run it through make check-floorplan, which supplies the flow's settings.

set target_utilization 54.0
set slot_utilization   60.0
set utilization_growth 12.0
set target_aspect      1.3
set aspect_tolerance   0.01
set channel_min        14.0
set fence_depth        20.0
set chain_count        8
set top_signal_layer   M7

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach file [list $::env(CHECK_DEF) $::env(SCAN_CHAINS_FILE)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A derivative in a slot given by the SoC takes the slot's core size in
# place of the starting utilization.
set slot [expr {[info exists ::env(FLOORPLAN_SLOT)] ? $::env(FLOORPLAN_SLOT) : ""}]
if {$slot eq "" && $::env(CORE_UTILIZATION) != $target_utilization} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is $target_utilization"
}
if {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $target_aspect) > $aspect_tolerance * $target_aspect} {
  fail "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO) is not 1 to $target_aspect"
}
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
set min_layer  [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals must stop at $top_signal_layer"
}
if {$min_layer eq "NULL" || [$min_layer getRoutingLevel] < 1
    || [$min_layer getRoutingLevel] > $top_number} {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) lies outside M1 to $top_signal_layer"
}

# ----------------------------------------------------------------------------
# Core size and utilization
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
  fail [format "core is %.2f x %.2f um, aspect %.3f against %.1f" \
    $core_width $core_height $aspect $target_aspect]
}

set cell_area 0.0
set macros    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && ![$master isFiller]
            && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$slot ne ""} {
  lassign $slot slot_width slot_height
  if {abs($core_width - $slot_width) > 0.001 || abs($core_height - $slot_height) > 0.001} {
    fail [format "core is %.3f x %.3f um, the slot is %.3f x %.3f um" \
      $core_width $core_height $slot_width $slot_height]
  }
  set target_utilization $slot_utilization
  puts [format "utilization %.1f%% in the slot" $utilization]
}
if {$utilization < $target_utilization - 1.0
    || $utilization > $target_utilization + $utilization_growth} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $utilization \
    [expr {$target_utilization - 1.0}] [expr {$target_utilization + $utilization_growth}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set halo_x   [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y   [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set regfiles {}
set coef     {}
foreach inst $macros {
  switch -regexp [$inst getName] {
    {^u_cov_accum[./]}  { lappend regfiles $inst }
    {^u_coef_store[./]} { lappend coef $inst }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] has orientation [$inst getOrient], only N or MY keep its pins on M4"
  }
}
if {[llength $regfiles] != 8 || [llength $coef] != 1} {
  fail "expected 8 register files and 1 coefficient RAM, found [llength $regfiles] and [llength $coef]"
  set regfiles {}
  set coef {}
}

proc slice_of {inst} {
  regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> index
  return $index
}

# Bit-slice order from west to east, pairs mirrored, pins facing a channel
set by_x [lsort -command [list apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}] $regfiles]
set band_top 0
for {set index 0} {$index < [llength $by_x]} {incr index} {
  set inst [lindex $by_x $index]
  set box  [$inst getBBox]
  set band_top [expr {max($band_top, [$box yMax])}]
  if {[slice_of $inst] != $index} {
    fail "[$inst getName] stands at place $index of the band, not in bit-slice order"
  }
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], the band wants $expected at place $index"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "[$inst getName] does not stand on the south edge of the core"
  }
  if {$index % 2} {
    set channel [um [expr {[$box xMin] - [[[lindex $by_x [expr {$index - 1}]] getBBox] xMax]}]]
    set needed  [expr {$channel_min + 2 * [um $halo_x]}]
    if {$channel < $needed} {
      fail [format "channel of pair %d is %.2f um, it needs %.2f um" [expr {$index / 2}] $channel $needed]
    }
  }
}
if {[llength $by_x] == 8} {
  if {[[[lindex $by_x 0] getBBox] xMin] != [$core xMin] || [[[lindex $by_x 7] getBBox] xMax] > [$core xMax]} {
    fail "covariance band does not span the core from its west edge"
  }
}

foreach inst $coef {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "coefficient macro is [$inst getOrient], its pins must face west (N)"
  }
  if {[$box yMin] < $band_top + $halo_y} {
    fail "coefficient macro is not above the covariance band"
  }
  if {[$box xMax] < [$core xMax] - [$core dx] / 8} {
    fail "coefficient macro is not at the east end"
  }
  foreach other $regfiles {
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - round($channel_min * [$block getDbUnitsPerMicron])
        && [$other_box xMin] < [$box xMin]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "[$other getName] stands in the coefficient macro's channel"
    }
  }
}

# Signal pins of every macro on M4 tracks
foreach inst $macros {
  set grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "[$inst getName] has $off_track signal pins off the M4 tracks"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell may stand in a macro's halo, and every row segment in a channel
# must be wide enough to carry taps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      fail "[$inst getName] stands within the halo of [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top && [um [$box dx]] < $channel_min} {
    fail [format "row %s beside the band is %.2f um wide" [$row getName] [um [$box dx]]]
  }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    return {}
  }
  return [lindex [$region getBoundaries] 0]
}

proc inside {inst box} {
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
}

# Named lane cells must be members of their lane's fence, every member must
# lie inside it, and no other cell may stand in it but taps and the buffers
# that the flow adds on its members' nets.
set fence_boxes {}
foreach {name lane} {rx_lane_0 0 rx_lane_c c rx_lane_1 1} {
  set box [region_box $name]
  if {$box eq ""} {
    fail "fence $name is missing"
    continue
  }
  dict set fence_boxes $name $box
  if {[[$block findRegion $name] getRegionType] ne "EXCLUSIVE"} {
    fail "fence $name is not exclusive"
  }
  if {[$box xMin] != [$core xMin] || abs([um [$box getDX]] - $fence_depth) > 0.5} {
    fail [format "fence %s is not %.0f um deep along the west edge" $name $fence_depth]
  }
  if {[$box yMin] < $band_top} {
    fail "fence $name reaches into the macro band"
  }
  set group   [$block findGroup $name]
  set pattern "^u_rx_frontend\[./\](u_lane_$lane|u_clock_mux_$lane|u_reset_sync_$lane)\[./\]"
  foreach inst [$block getInsts] {
    set in_group [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
    if {[regexp $pattern [$inst getName]] && !$in_group} {
      fail "[$inst getName] is not a member of its fence $name"
    }
    if {$in_group && ![inside $inst $box]} {
      fail "[$inst getName] lies outside its fence $name"
    }
    if {$in_group || ![inside $inst $box] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set own 0
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {$group ne "NULL" && [[$other getInst] getGroup] eq $group} {
            set own 1
          }
        }
      }
    }
    if {!$own} {
      fail "[$inst getName] stands in the exclusive fence $name"
    }
  }
}
set tx_box [region_box tx]
if {$tx_box eq ""} {
  fail "TX region is missing"
} elseif {[$tx_box xMax] != [$core xMax]} {
  fail "TX region is not at the east edge"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  set box   [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
    fail "port [$bterm getName] is on $layer, above $top_signal_layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  dict lappend edges $edge [list [$bterm getName] $x $y]
}

proc expect_edge {edges edge pattern} {
  foreach entry [dict get $edges $edge] {
    if {![regexp $pattern [lindex $entry 0]]} {
      fail "port [lindex $entry 0] is on the $edge edge"
    }
  }
}
foreach edge {west east north south} {
  if {![dict exists $edges $edge]} {
    dict set edges $edge {}
  }
}
expect_edge $edges west  {^(rx0_|rx1_|rxc_|rclk)}
expect_edge $edges east  {^(tx_|tclk$)}
expect_edge $edges north {^(aclk|rst_n|scan_)}
expect_edge $edges south {^$}

# West, north to south: lane 0, lane C, lane 1, each lane's clock in the
# middle of its data pins, all above the band and within the lane's fence
set west [lsort -integer -decreasing -index 2 [dict get $edges west]]
set lane_of {rx0_ 0 rclk0 0 rxc_ c rclkc c rx1_ 1 rclk1 1}
set sequence {}
foreach entry $west {
  lassign $entry name x y
  set prefix [regsub {(data|tbit|valid|pkt).*} $name {}]
  if {![dict exists $lane_of $prefix]} {
    continue
  }
  set lane [dict get $lane_of $prefix]
  if {[lindex $sequence end] ne $lane} {
    lappend sequence $lane
  }
  lappend lane_pins($lane) $name
  if {$y < $band_top} {
    fail "port $name lies beside the macro band"
  }
  if {[dict exists $fence_boxes rx_lane_$lane]} {
    set box [dict get $fence_boxes rx_lane_$lane]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      fail "port $name lies outside the span of fence rx_lane_$lane"
    }
  }
}
if {$sequence ne {0 c 1}} {
  fail "west pins run [join $sequence {, }] from north to south, not 0, c, 1"
}

proc expect_middle {pins clock} {
  set position [lsearch -exact $pins $clock]
  set middle   [expr {([llength $pins] - 1) / 2.0}]
  if {$position < 0 || abs($position - $middle) > 0.5} {
    fail "$clock is not in the middle of its pins"
  }
}
foreach {lane clock} {0 rclk0 c rclkc 1 rclk1} {
  if {[info exists lane_pins($lane)]} {
    expect_middle $lane_pins($lane) $clock
  }
}
set east {}
foreach entry [lsort -integer -decreasing -index 2 [dict get $edges east]] {
  lappend east [lindex $entry 0]
}
expect_middle $east tclk

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A free spare flop stands outside the chains, with every input tied low.
# A spare flop that an ECO has taken into use must be in a chain.
proc tied_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
        || ![string match spare_*_tie_lo [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

set scan_flops  {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    if {[tied_spare $inst]} {
      dict set spare_flops [$inst getName] 1
    } else {
      dict set scan_flops [$inst getName] 1
    }
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 1
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
            && ![string match ICG* $master]} {
    fail "[$inst getName] ($master) is a flop outside scan"
  }
}

# Repair may buffer a link of a chain, with buffers or pairs of inverters,
# so a link is followed through both and counts only where it arrives with
# its polarity kept.
proc buffered {net} {
  set reached [list [list $net 0]]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    lassign [lindex $reached $index] from inverted
    foreach iterm [$from getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      set next   [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      if {$output ne "NULL" && $next ni $reached} {
        lappend reached $next
      }
    }
  }
  set kept {}
  foreach entry $reached {
    if {![lindex $entry 1]} {
      lappend kept [lindex $entry 0]
    }
  }
  return $kept
}

set chains {}
set chain_file [open $::env(SCAN_CHAINS_FILE)]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> chain scan_in scan_out length]} {
    dict set chains $chain [list $scan_in $scan_out $length {}]
  } elseif {[regexp {^([0-9]+) (\S+)$} $line -> position name]} {
    set entry [dict get $chains $chain]
    lset entry 3 [concat [lindex $entry 3] [list $name]]
    dict set chains $chain $entry
  }
}
close $chain_file

if {[dict size $chains] != $chain_count} {
  fail "[dict size $chains] scan chains, the target is $chain_count"
}
set lengths {}
set listed  {}
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out length flops
  lappend lengths [llength $flops]
  if {[llength $flops] != $length} {
    fail "chain $chain lists [llength $flops] flops for a length of $length"
  }
  if {[regexp {(sync_stage1|reset_stage1)} [lindex $flops end]]} {
    fail "chain $chain ends on the synchronizer first stage [lindex $flops end]"
  }

  # The layout must hold the listed order: scan_in, each QN to the next SI,
  # and the last QN through one buffer to scan_out.
  set net [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    dict incr listed $name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      fail "chain $chain lists $name, which is not in the layout"
      break
    }
    if {[[$inst findITerm SI] getNet] ni [buffered $net]} {
      fail "chain $chain is broken before $name"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[[$block findBTerm $scan_out] getNet] ni [buffered $net]} {
    fail "chain $chain does not reach $scan_out from its last flop"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced within one flop: [join $lengths {, }]"
}
dict for {name count} $listed {
  if {$count > 1} {
    fail "$name is listed in $count chains"
  }
  if {[dict exists $spare_flops $name]} {
    fail "spare flop $name is listed in a chain"
  }
}
dict for {name count} $scan_flops {
  if {![dict exists $listed [string map {\\[ [ \\] ]} $name]]} {
    fail "$name is in use but in no chain"
  }
}
if {[dict size $listed] != [dict size $scan_flops]} {
  fail "[dict size $listed] flops are chained out of [dict size $scan_flops]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "core %.2f x %.2f um (aspect %.3f), utilization %.1f%%, chains %s" \
  $core_width $core_height $aspect $utilization [join $lengths {, }]]
if {$failures} {
  puts "check_floorplan: $failures misses"
  exit 1
}
puts "check_floorplan: passed"
