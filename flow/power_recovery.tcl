# ============================================================================
# power_recovery.tcl
# Slower threshold voltage for cells with setup slack
# ============================================================================

# Logic cells whose paths keep setup slack at the slow corner move one step
# slower in threshold voltage (SLVT to LVT, LVT to RVT), which keeps the
# footprint and pins, so no wire changes.
# Clock network cells, gates, flops, ties and spares stay as they are. Only
# data delays grow, so hold slack can only grow. Swaps on paths that fall
# below the setup floor are taken back until every path meets it.

set recovery_floor    $::env(POWER_RECOVERY_FLOOR)
set recovery_headroom $::env(POWER_RECOVERY_HEADROOM)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set recovery_spef $::env(RESULTS_DIR)/6_recovery.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $recovery_spef
read_spef $recovery_spef
set_propagated_clock [all_clocks]

proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_wns {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set wns_before  [setup_wns]
set hold_before [hold_wns]
utl::info FLW 970 [format "Power recovery: setup WNS %.1f ps, hold WNS %.1f ps before." \
                     $wns_before $hold_before]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Every cell ahead of a register's or a macro's clock pin is in the clock
# network, the test clock muxes and the TCLK divider among them.
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set clock_cells [dict create]
set clock_insts {}
foreach cell [get_fanin -to $clock_pins -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  dict set clock_cells [$inst getName] 1
  lappend clock_insts $inst
}

# Cells on the paths from the input pins and to the output pins stay too,
# so that the RX lane skew and the TX pin spread keep their matched delays.
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] \
                     [get_fanin -to [all_outputs] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set clock_cells [$inst getName] 1
  }
}

# A cell that loads a clock net stays too, since its pins load the tree.
foreach clock_inst $clock_insts {
  foreach iterm [$clock_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      dict set clock_cells [[$load getInst] getName] 1
    }
  }
}

# One step slower: SLVT to LVT, LVT to RVT
proc slower_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return NULL
  }
  set slower [expr {$flavour eq "SL" ? "L" : "R"}]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
}

# Pin slacks come in the constraints' unit, ps.
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isDoNotTouch] || [regexp {^(ICG|SDF|DFF|DHL|DLL|TIE|TAP|FILL|DECAP)} $name]
      || [string match clkbuf* [$inst getName]] || [string match spare* [$inst getName]]
      || [dict exists $clock_cells [$inst getName]]} {
    continue
  }
  set twin [slower_twin $name]
  if {$twin eq "NULL"} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack eq "" || $slack < $recovery_headroom} {
    continue
  }
  lappend swapped [list $inst $master]
}

foreach entry $swapped {
  lassign $entry inst master
  $inst swapMaster [slower_twin [$master getName]]
}
utl::info FLW 971 [format "Power recovery: %d cells one threshold voltage slower with %.0f ps or more of setup slack." \
                     [llength $swapped] $recovery_headroom]

# ----------------------------------------------------------------------------
# Setup floor
# ----------------------------------------------------------------------------
# Each round takes back the swapped cells on the worst paths below the floor.
set original [dict create]
foreach entry $swapped {
  lassign $entry inst master
  dict set original [$inst getName] $master
}

set round 0
set target [expr {min($recovery_floor, $wns_before)}]
while {[setup_wns] < $target && $round < 20} {
  incr round
  set restored 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      # A swapped load on a net of the path changes its delay too.
      set neighbours [list $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            lappend neighbours [$load getInst]
          }
        }
      }
      foreach neighbour $neighbours {
        set inst_name [$neighbour getName]
        if {[dict exists $original $inst_name]} {
          $neighbour swapMaster [dict get $original $inst_name]
          dict unset original $inst_name
          incr restored
        }
      }
    }
  }
  utl::info FLW 972 [format "Power recovery round %d: %d cells back, setup WNS %.1f ps." \
                       $round $restored [setup_wns]]
  if {$restored == 0} {
    break
  }
}

set wns_after  [setup_wns]
set hold_after [hold_wns]
# A path that keeps no swapped cell can still move by a picosecond through
# the pins of its neighbours, which the floor allows. A layout that misses
# the floor or loses hold keeps none of the swaps, so the step never leaves
# timing worse than it found it.
if {$wns_after < $target - 1.0 ||
    ($hold_after < $::env(POWER_RECOVERY_HOLD_FLOOR) && $hold_after < $hold_before)} {
  utl::warn FLW 973 [format "Power recovery left setup WNS at %.1f ps and hold WNS at %.1f ps; all %d swaps taken back." \
                       $wns_after $hold_after [dict size $original]]
  dict for {inst_name master} $original {
    [$block findInst $inst_name] swapMaster $master
  }
  set original [dict create]
  set wns_after  [setup_wns]
  set hold_after [hold_wns]
}
utl::info FLW 975 [format "Power recovery: %d cells kept slower, setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps." \
                     [dict size $original] $wns_before $wns_after $hold_before $hold_after]
