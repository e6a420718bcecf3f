# ============================================================================
# fences.tcl
# RX lane fences and TX region
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro outlines
# ----------------------------------------------------------------------------
set band_top 0.0
set coef_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  switch -regexp [$inst getName] {
    {^u_cov_accum[./]}  { set band_top [expr {max($band_top, $top)}] }
    {^u_coef_store[./]} { set coef_top $top }
  }
}
set halo_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Names are matched with either separator, so that a netlist keeps its
# members whether it was written flat or with hierarchy.
proc fence_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 921 "No instance matches $pattern."
  }
  return $members
}

# Synthesis names registers and kit cells by their module, but not the gates
# it makes. A gate joins a fence when every load of its output is already a
# member, which takes in a lane's input muxes and pointer logic and leaves
# out the gates that the read side shares.
proc absorb_fanin {members} {
  set inside {}
  foreach inst $members {
    dict set inside $inst 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $inside] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if {![$source isOutputSignal] || [dict exists $inside $driver]
              || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"
              || [llength [$driver getITerms]] == 0} {
            continue
          }
          set only_members 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set only_members 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
                set only_members 0
              }
            }
          }
          if {$only_members} {
            dict set inside $driver 1
            set grown 1
          }
        }
      }
    }
  }
  return [dict keys $inside]
}

proc members_area {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc make_fence {name type members x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 922 [format "%s: %d cells, %.1f um2, %.2f to %.2f um in x, %.2f to %.2f um in y." \
    $name [llength $members] [members_area $members] $x0 $x1 $y0 $y1]
}

# ----------------------------------------------------------------------------
# RX lanes
# ----------------------------------------------------------------------------
# Each lane's capture flops, FIFO write side, clock mux and reset synchronizer
# are fenced along the west edge, lane 0 to the north, above the macro band.
# A fence is filled to half of its area, which leaves room for the lane's
# clock tree and hold buffers.
set fence_depth   20.0
set fence_density 0.5
set lanes {
  rx_lane_0 0
  rx_lane_c c
  rx_lane_1 1
}

# A drop-in layout takes the fence heights, in rows, of the release that it
# replaces, so that the pins, which span the fences, stand where they did.
proc fence_height {name area depth density row_height} {
  if {[info exists ::env(FENCE_ROWS)] && [dict exists $::env(FENCE_ROWS) $name]} {
    set rows [dict get $::env(FENCE_ROWS) $name]
    if {$rows * $row_height * $depth < $area} {
      utl::error FLW 924 "$name: $rows rows hold less than its $area um2 of cells."
    }
    return [expr {$rows * $row_height}]
  }
  set height [expr {$area / ($depth * $density)}]
  return [expr {ceil($height / $row_height) * $row_height}]
}

set lane_heights {}
set stack_height 0.0
foreach {name lane} $lanes {
  set members($name) [absorb_fanin [fence_members \
    "^u_rx_frontend\[./\](u_lane_$lane|u_clock_mux_$lane|u_reset_sync_$lane)\[./\]"]]
  set height [fence_height $name [members_area $members($name)] $fence_depth $fence_density \
                $row_height]
  dict set lane_heights $name $height
  set stack_height [expr {$stack_height + $height}]
}

# The stack is centred between the band and the core's top. A drop-in with
# a taller band sets the stack's top (FENCE_STACK_TOP, die coordinates),
# so that its RX pins stand where the release's do.
set west_bottom [expr {$band_top + $halo_y}]
set stack_top   [expr {($west_bottom + $core_uy + $stack_height) / 2.0}]
set stack_top   [expr {$row_height * floor($stack_top / $row_height)}]
if {[info exists ::env(FENCE_STACK_TOP)] && $::env(FENCE_STACK_TOP) ne ""} {
  set stack_top $::env(FENCE_STACK_TOP)
}
if {$stack_top - $stack_height < $west_bottom || $stack_top > $core_uy} {
  utl::error FLW 923 "RX fences ($stack_height um) do not fit above the macro band."
}

set fence_ux [expr {$core_lx + $site_width * round($fence_depth / $site_width)}]
set top $stack_top
foreach {name lane} $lanes {
  set bottom [expr {$top - [dict get $lane_heights $name]}]
  make_fence $name EXCLUSIVE $members($name) $core_lx $bottom $fence_ux $top
  set top $bottom
}

# ----------------------------------------------------------------------------
# TX
# ----------------------------------------------------------------------------
# The framer, divider and launch flops stay at the east edge above the
# coefficient macro. Other cells may share the region.
set tx_members [absorb_fanin [fence_members {^u_tx[./]}]]
set tx_height  [fence_height tx [members_area $tx_members] $fence_depth $fence_density $row_height]
set tx_bottom  [expr {$coef_top + $halo_y}]
set tx_centre  [expr {($tx_bottom + $core_uy) / 2.0}]
set tx_lower   [expr {max($tx_bottom, $row_height * round(($tx_centre - $tx_height / 2.0) / $row_height))}]
if {[info exists ::env(TX_FENCE_LOWER)] && $::env(TX_FENCE_LOWER) ne ""} {
  set tx_lower $::env(TX_FENCE_LOWER)
  if {$tx_lower < $tx_bottom} {
    utl::error FLW 925 "TX fence from $tx_lower um overlaps the coefficient macro's halo ($tx_bottom um)."
  }
}
set tx_upper   [expr {min($core_uy, $tx_lower + $tx_height)}]
set tx_lx      [expr {$core_ux - $site_width * round($fence_depth / $site_width)}]
make_fence tx INCLUSIVE $tx_members $tx_lx $tx_lower $core_ux $tx_upper
