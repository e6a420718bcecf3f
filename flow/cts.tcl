# ============================================================================
# cts.tcl
# Clock gates and macro pins before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and
# M5, so it is estimated from M5 (19 ohm/um) to keep the builder from adding
# levels that the wires do not need.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set aclk_net [$block findNet aclk]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The builder would put the nine macros on a tree of their own and clock them
# well before the registers. Their clock pins come off aclk here and get
# leaves of their own on the register tree once it stands.
set ::macro_clock_pins {}

foreach iterm [$aclk_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

# Two clock pins on each register file and one on the single-port RAM,
# unless a layout with other macros gives its own count
set expected_pins [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : 17}]
utl::report "Macro clock pins taken off aclk: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] != $expected_pins} {
  utl::error FLW 901 "Expected $expected_pins macro clock pins on aclk, found [llength $::macro_clock_pins]."
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# Clock gates count as aclk sinks, so each must stand at the level of the
# registers. One gate ahead of a whole subtree (the solver's drives 1,916
# flops across the die) would be clocked some 170 ps early. Every gate is
# copied instead, one copy for each local group of at most gate_group_size
# flops, and the builder then balances the copies as leaves.
set gate_group_size 24
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Halve a group of pins across its longer side until each part is small enough
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_place [lrange $sorted $half end] $size]]
}

set gates {}
foreach iterm [$aclk_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master
  set groups [split_by_place $sinks $gate_group_size]

  set first 1
  foreach group $groups {
    if {$first} {
      set cell $gate
      set first 0
    } else {
      incr copies
      set name "[$gate getName]_copy_$copies"
      set cell [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "${name}_gclk"]
      $copy_net setSigType CLOCK
      [$cell findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }

    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $cell setPlacementStatus PLACED
  }
  utl::report "[$gate getName]: [llength $sinks] flops in [llength $groups] groups"
}

# ----------------------------------------------------------------------------
# Launch flops by their pins
# ----------------------------------------------------------------------------
# Each TX pin and tclk leave through a flop, the inverter of its QN and a
# port buffer. The placer spread them over the TX fence, up to 8 um from
# their pins, and the pins' data arrivals over 50 ps against tclk. The
# three cells go into the row of their pin at the fence's east edge.
proc single_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}

set launched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx_data|tx_valid|tx_resp|tclk)} [$bterm getName]]} {
    continue
  }
  set chain {}
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  while {$driver ne "NULL" && [llength $chain] < 3} {
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set driver [single_driver [input_iterm $driver]]
  }
  set flop [lindex $chain end]
  if {[llength $chain] != 3 || ![[$flop getMaster] isSequential]} {
    utl::error FLW 989 "[$bterm getName] does not leave through a flop, an inverter and a port buffer."
  }
  set group [$flop getGroup]
  if {$group eq "NULL"} {
    utl::error FLW 990 "Launch flop [$flop getName] is in no fence."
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
  set x [$fence xMax]
  foreach inst $chain {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
  }
  incr launched
}
utl::report "Launch flops placed by their pins: $launched"

global_connect
detailed_placement
