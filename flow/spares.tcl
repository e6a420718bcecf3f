# ============================================================================
# spares.tcl
# Spare cell groups for metal-only ECOs
# ============================================================================

# The groups go in after detailed placement, so the floorplan is sized from
# the functional netlist and the spares join no scan chain. Each group sits
# in free sites near one point of a regular grid. Every input, the flop's
# clock among them, is tied low through the group's own tie cell, and every
# output is left open.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(SPARE_GRID) grid_columns grid_rows

# Cells of one group, tie cell first
set group_cells {
  tie    TIELOx1_ASAP7_75t_L
  inv0   INVx1_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
  nand0  NAND2x1_ASAP7_75t_R
  nand1  NAND2x1_ASAP7_75t_R
  nor0   NOR2x1_ASAP7_75t_R
  nor1   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  oai21  OAI21x1_ASAP7_75t_R
  aoi22  AOI22x1_ASAP7_75t_R
  oai22  OAI22x1_ASAP7_75t_R
  buf0   BUFx2_ASAP7_75t_R
  buf1   BUFx2_ASAP7_75t_R
  flop   SDFHx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows are grouped by height into levels, since rows beside a macro are cut
# into segments. Each level keeps its segments and its taken intervals in
# database units. Region boxes (the lane fences and the TX region) count as
# taken, so that no spare lands inside an exclusive region.
set first_row   [lindex [$block getRows] 0]
set row_height  [[$first_row getSite] getHeight]
set site_width  [[$first_row getSite] getWidth]
array unset ::spare_segments
array unset ::spare_taken
array unset ::spare_orient
foreach row [$block getRows] {
  set box [$row getBBox]
  set level [$box yMin]
  lappend ::spare_segments($level) [list [$box xMin] [$box xMax]]
  set ::spare_orient($level) [$row getOrient]
  set ::spare_taken($level) {}
}
set ::spare_levels [lsort -integer [array names ::spare_segments]]
set ::spare_site $site_width

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend blocked [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked $box
  }
}
set level0 [lindex $::spare_levels 0]
foreach box $blocked {
  set first [expr {$level0 + (([$box yMin] - $level0) / $row_height) * $row_height}]
  for {set level $first} {$level < [$box yMax]} {incr level $row_height} {
    if {[info exists ::spare_taken($level)] && $level + $row_height > [$box yMin]} {
      lappend ::spare_taken($level) [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free x on a level for a cell of the given width, or "" if none.
# Candidates are segment starts, the right edge of every taken interval and
# the wanted x itself, each snapped up to the site grid of its segment.
proc nearest_free {level want_x width} {
  set best ""
  foreach segment $::spare_segments($level) {
    lassign $segment seg_x0 seg_x1
    set candidates [list $seg_x0 $want_x]
    foreach interval $::spare_taken($level) {
      lappend candidates [lindex $interval 1]
    }
    foreach x $candidates {
      set x [expr {$seg_x0 + (($x - $seg_x0 + $::spare_site - 1) / $::spare_site) * $::spare_site}]
      if {$x < $seg_x0 || $x + $width > $seg_x1} {
        continue
      }
      if {$best ne "" && abs($x - $want_x) >= abs($best - $want_x)} {
        continue
      }
      set clear 1
      foreach interval $::spare_taken($level) {
        lassign $interval lo hi
        if {$lo < $x + $width && $hi > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best $x
      }
    }
  }
  return $best
}

proc nearest_level {y} {
  set best [lindex $::spare_levels 0]
  foreach level $::spare_levels {
    if {abs($level - $y) < abs($best - $y)} {
      set best $level
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The grid spans the rows above the macro band, where the logic lies. Points
# are cell centres of equal sub-rectangles of that area.
set core [$block getCoreArea]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_cov_accum[./]} [$inst getName]]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set area_x0 [$core xMin]
set area_x1 [$core xMax]
set area_y0 $band_top
set area_y1 [$core yMax]

# A group keeps to rows within this many rows of its point.
set row_reach 4

set created 0
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set group [format "spare_%d_%d" $column $grid_row]
    set want_x [expr {$area_x0 + ($area_x1 - $area_x0) * (2 * $column + 1) / (2 * $grid_columns)}]
    set want_y [expr {$area_y0 + ($area_y1 - $area_y0) * (2 * $grid_row + 1) / (2 * $grid_rows)}]
    set home [lsearch -exact $::spare_levels [nearest_level $want_y]]

    set tie_net [odb::dbNet_create $block "${group}_tie_lo"]
    $tie_net setSigType SIGNAL

    foreach {role master_name} $group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 931 "Spare master $master_name not found."
      }
      set width [$master getWidth]

      # Rows are tried outward from the home row, alternating above and below.
      set placed 0
      for {set step 0} {$step <= 2 * $row_reach && !$placed} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set index [expr {$home + $offset}]
        if {$index < 0 || $index >= [llength $::spare_levels]} {
          continue
        }
        set level [lindex $::spare_levels $index]
        set x [nearest_free $level $want_x $width]
        if {$x eq "" || abs($x - $want_x) > 20 * $dbu} {
          continue
        }
        set inst [odb::dbInst_create $block $master "${group}_$role"]
        $inst setOrient $::spare_orient($level)
        $inst setLocation $x $level
        $inst setPlacementStatus PLACED
        lappend ::spare_taken($level) [list $x [expr {$x + $width}]]
        set placed 1
      }
      if {!$placed} {
        utl::error FLW 932 "No free site for ${group}_$role near ([expr {$want_x / $dbu}], [expr {$want_y / $dbu}])."
      }

      # Tie every input, leave every output open
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$role eq "tie"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr created
    }
    $tie_net setDoNotTouch 1
  }
}

global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 934 "Spare cells left $violations placement violations."
}
utl::info FLW 933 [format "Placed %d spare cells in %d groups on a %d x %d grid." \
  $created [expr {$grid_columns * $grid_rows}] $grid_columns $grid_rows]
