# ============================================================================
# post_cts.tcl
# Macro and TX leaves, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register tree of aclk
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Leaf nets are reached from the aclk port through buffers alone, so a pin
# moved under one keeps the clock's polarity and no gate comes between. They
# drive register or gate clock pins.
proc aclk_leaf_nets {} {
  set nets [list [[ord::get_db_block] findNet aclk]]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && $index > 0} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# ----------------------------------------------------------------------------
# Leaf parents
# ----------------------------------------------------------------------------
# New leaves hang from the nets that drive the standing leaf buffers. Only
# those within parent_window of the median arrival are taken, so that a new
# leaf lands among the registers, neither a level early nor late.
set parent_window 8.0

proc leaf_parents {leaves window} {
  set arrivals [dict create]
  set places [dict create]
  foreach leaf $leaves {
    set buffer_input [[[net_driver $leaf] getInst] findITerm A]
    set parent [$buffer_input getNet]
    dict set arrivals $parent [clock_arrival $buffer_input]
    dict lappend places $parent [[$buffer_input getInst] getLocation]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set parents {}
  dict for {parent arrival} $arrivals {
    if {abs($arrival - $median) <= $window} {
      lappend parents [list $parent [dict get $places $parent]]
    }
  }
  utl::report [format "Leaf parents: %d of %d within %.0f ps of %.1f ps" \
                 [llength $parents] [dict size $arrivals] $window $median]
  return $parents
}

proc nearest_parent {parents x y} {
  set best NULL
  set best_distance 0
  foreach entry $parents {
    lassign $entry net places
    foreach place $places {
      lassign $place load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Every new leaf is a BUFx12f, kept from resizing. A macro clock pin loads
# about 25 fF, as much as forty flops, and under the smaller buffer of a
# neighbouring leaf the register files were clocked 60 ps late.
set ::leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc add_leaf {parent sinks name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::leaf_master $name]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }

  $buffer setLocation {*}[pins_center $sinks]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::report "$name under [$parent getName]: [llength $sinks] clock pins"
}

set parents [leaf_parents [aclk_leaf_nets] $parent_window]

# ----------------------------------------------------------------------------
# Macro leaves
# ----------------------------------------------------------------------------
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend macro_pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}

set index 0
dict for {inst_name iterms} $macro_pins {
  add_leaf [nearest_parent $parents {*}[pins_center $iterms]] $iterms clkbuf_macro_${index}_aclk
  incr index
}

# ----------------------------------------------------------------------------
# TX leaf
# ----------------------------------------------------------------------------
# The divider and the TX launch flops share one leaf, so that TCLK and the
# data leave the block from the same clock edge.
set divider [get_fanin -to [get_ports tclk] -flat -startpoints_only -only_cells]
set launch  [get_fanin -to [get_ports {tx_data[*] tx_valid tx_resp}] -flat \
               -startpoints_only -only_cells]
if {[llength $divider] != 1} {
  utl::error FLW 902 "Expected one register ahead of tclk, found [llength $divider]."
}

set tx_sinks {}
foreach cell [concat $divider $launch] {
  lappend tx_sinks [[sta::sta_to_db_inst $cell] findITerm CLK]
}
add_leaf [nearest_parent $parents {*}[pins_center $tx_sinks]] $tx_sinks clkbuf_tx_aclk

# A leaf of the builder whose sinks have all moved to these leaves drives
# nothing now (the launch flops stand together at the east edge and can get
# a leaf of their own), and it is taken out with its net.
set idle_leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [[$output getNet] getBTerms]] == 0} {
    lappend idle_leaves $inst
  }
}
foreach inst $idle_leaves {
  set net [[$inst findITerm Y] getNet]
  utl::report "[$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# A layout may restitch its chains by clock net once every leaf stands,
# ahead of the hold repair of the scan paths (SCAN_RESTITCH_TCL).
if {[info exists ::env(SCAN_RESTITCH_TCL)] && $::env(SCAN_RESTITCH_TCL) ne ""} {
  source $::env(SCAN_RESTITCH_TCL)
}

# The divider output is the source of tclk_div, so hold repair leaves its
# net alone, and a scan link from it missed hold by 0.3 ps at FF. Each scan
# input on that net gets a buffer of its own.
set divider_net [[[sta::sta_to_db_inst $divider] findITerm QN] getNet]
set link 0
foreach iterm [$divider_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
      -load_pins [get_pins "[[$iterm getInst] getName]/SI"] \
      -buffer_name divider_scan_link_$link -net_name divider_scan_link_$link
    incr link
  }
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree marked as built. Shift mode
# is timed beside the functional one because it clocks the RX capture flops
# from aclk through the lane muxes, about 20 ps after the mean arrival that
# its port delays count from. Their hold is repaired only there.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_STAGE_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# A layout may give the repair further options (REPAIR_TIMING_OPTIONS).
estimate_parasitics -placement
repair_design_helper
repair_timing_helper {*}[expr {[info exists ::env(REPAIR_TIMING_OPTIONS)] ? [split $::env(REPAIR_TIMING_OPTIONS) ,] : ""}]
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
