# ============================================================================
# macro_pin_buffers.tcl
# Hold buffers beside the macro input pins that miss the repair's margin
# ============================================================================
# Runs in the tree stage's hook, once the macro leaves have moved up the
# tree and every leaf stands, ahead of the timing repair. The repair puts its
# first buffer at the driver of a macro input, where one cell gains 2 to 6
# ps, and a macro input that misses by about 20 ps ends with about 2.5
# cells and 33 ps. One BUFx2 beside the pin gains about 10 ps. Each macro
# input whose hold slack, at the tree stage with placement estimates, is
# under the repair's margin gets one buffer on the first legal sites
# outside the macro's row halo, by its pin; where it still misses, a second
# one between the first and the pin. A buffer goes in only where the
# input's setup slack keeps MACRO_PIN_SETUP_FLOOR after it. What still
# misses is left to the repair and listed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_margin   $::env(HOLD_SLACK_MARGIN)
set ::pin_master $::env(MACRO_PIN_BUFFER)
set pin_most     $::env(MACRO_PIN_BUFFERS_MAX)
set setup_floor  $::env(MACRO_PIN_SETUP_FLOOR)
set ::pin_width  [[[ord::get_db] findMaster $::pin_master] getWidth]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro inputs
# ----------------------------------------------------------------------------
# Every signal input of a block, clock pins left out. Slacks come from the
# timer in the library's unit (ps): hold at the fast corner, setup at the
# slow one.
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    lappend macro_inputs $iterm
  }
}
if {[llength $macro_inputs] == 0} {
  utl::error FLW 970 "No macro inputs found."
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc hold_slack {iterm} {
  return [get_property [pin_of $iterm] slack_min]
}

proc setup_slack {iterm} {
  return [get_property [pin_of $iterm] slack_max]
}

# At the macro's edge on the side that the pin stands on, in the pin's row.
# No row reaches into the macro's halo, so detailed placement then takes the
# buffer to the first free site outside it.
proc pin_side_place {iterm} {
  set pin_width $::pin_width
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
  set side [lindex [lsort -integer -index 0 $sides] 0 1]
  switch $side {
    west  { return [list [expr {[$box xMin] - $pin_width}] $y] }
    east  { return [list [$box xMax] $y] }
    south { return [list $x [expr {[$box yMin] - 1}]] }
    north { return [list $x [$box yMax]] }
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [list [$box yMin] [$row getOrient]]
    }
  }
  return {}
}

set ::pin_buffer_count 0

proc add_pin_buffer {iterm} {
  set pin_master $::pin_master
  set name "macro_pin_hold_$::pin_buffer_count"
  insert_buffer -buffer_cell $pin_master -load_pins [pin_of $iterm] \
    -buffer_name $name -net_name ${name}_net
  set cell [[net_driver [$iterm getNet]] getInst]
  if {[[$cell getMaster] getName] ne $pin_master} {
    utl::error FLW 971 "No buffer ahead of [$iterm getName] after its insertion."
  }
  lassign [pin_side_place $iterm] x y
  set row [row_at $y]
  if {$row ne ""} {
    lassign $row y orient
    $cell setOrient $orient
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr ::pin_buffer_count
}

# ----------------------------------------------------------------------------
# One buffer, then a second where the first was not enough
# ----------------------------------------------------------------------------
set before [dict create]
set missing {}
foreach iterm $macro_inputs {
  set slack [hold_slack $iterm]
  dict set before $iterm [list $slack [setup_slack $iterm]]
  if {$slack < $pin_margin} {
    lappend missing $iterm
  }
}
utl::report [format "Macro inputs under the %.0f ps hold margin at the tree stage: %d of %d" \
               $pin_margin [llength $missing] [llength $macro_inputs]]

set buffered [dict create]
set setup_cost {}
for {set round 1} {$round <= $pin_most} {incr round} {
  set added 0
  foreach iterm $missing {
    set slack [hold_slack $iterm]
    if {$slack >= $pin_margin} {
      continue
    }
    # A buffer costs setup; the first round's measured cost stands for the
    # second's, and the first round takes an input only with twice the floor.
    set setup [setup_slack $iterm]
    set cost [expr {[llength $setup_cost] ? [tcl::mathfunc::max {*}$setup_cost] : $setup_floor}]
    if {$setup - $cost < $setup_floor} {
      continue
    }
    add_pin_buffer $iterm
    dict incr buffered $iterm
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  if {$round == 1} {
    dict for {iterm count} $buffered {
      lappend setup_cost [expr {[lindex [dict get $before $iterm] 1] - [setup_slack $iterm]}]
    }
  }
  utl::report "Macro pin buffers, round $round: $added"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set still 0
foreach iterm $missing {
  lassign [dict get $before $iterm] hold0 setup0
  set count [expr {[dict exists $buffered $iterm] ? [dict get $buffered $iterm] : 0}]
  set hold1 [hold_slack $iterm]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$hold1 < $pin_margin} {
    incr still
  }
  utl::report [format "macro pin %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %d buffers%s" \
                 $name $hold0 $hold1 $setup0 [setup_slack $iterm] $count \
                 [expr {$hold1 < $pin_margin ? ", left to the repair" : ""}]]
}
utl::report "Macro pin buffers: $::pin_buffer_count on [dict size $buffered] inputs; $still inputs left to the repair"
