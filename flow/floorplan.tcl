# ============================================================================
# floorplan.tcl
# Die, core and macro placement of kirtle_npa
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------
# Flops count at the size of their scan twins, which replace them right
# after this step, so that the starting utilization is that of the netlist
# that placement begins with.
set cell_area  0.0
set macro_area 0.0
set regfiles   {}
set coef_rams  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    # The stores are told apart by instance, since both may take one master
    switch -regexp [$inst getName] {
      {^u_cov_accum[./]}  { lappend regfiles $inst }
      {^u_coef_store[./]} { lappend coef_rams $inst }
      default { utl::error FLW 901 "Unexpected macro [$inst getName] ([$master getName])." }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[llength $regfiles] != 8 || [llength $coef_rams] != 1} {
  utl::error FLW 902 "Expected 8 register files and 1 coefficient RAM,\
    found [llength $regfiles] and [llength $coef_rams]."
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# Width over height is 1.3. The macro band needs four pairs of register
# files with channels wide enough for tapped rows, so a small netlist gets a
# wider core than its utilization asks for.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set halo_x      $::env(MACRO_ROWS_HALO_X)

set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width  [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set coef_master    [[lindex $coef_rams 0] getMaster]
set coef_width     [expr {[$coef_master getWidth] / double($dbu)}]

# Rows narrower than 14 um get no taps, and each macro input needs room for
# about five hold buffers, at half the density of the channel's rows.
set tap_row_min     14.0
set hold_buffer     [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area       [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set macro_inputs    0
foreach mterm [$regfile_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr macro_inputs
  }
}
set hold_row_width  [expr {2 * $macro_inputs * 5 * $hold_area / ($regfile_height * 0.5)}]
set channel_min     [expr {max($tap_row_min, $hold_row_width) + 2 * $halo_x}]
set band_width_min  [expr {8 * $regfile_width + 4 * $channel_min}]

set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
if {$core_width < $band_width_min} {
  utl::warn FLW 903 [format "Core widened from %.1f to %.1f um for the macro band." \
    $core_width $band_width_min]
  set core_width $band_width_min
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_width * $aspect}] $row_height]

# A drop-in layout (a speed grade) takes the core of the release that it
# replaces, given as width and height, whatever its own cell area.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  if {abs([snap_up $core_width $site_width] - $core_width) > 1e-6
      || abs([snap_up $core_height $row_height] - $core_height) > 1e-6
      || $core_width < $band_width_min} {
    utl::error FLW 910 "CORE_SIZE $::env(CORE_SIZE) is off the site grid or narrower than the macro band."
  }
}

# The margin (2.16 um) is a whole number of rows and of M4 tracks, so that
# macros on the core's edges keep their pins on track.
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

utl::info FLW 904 [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%." \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Placement grid of the macros
# ----------------------------------------------------------------------------
# A macro's origin sits on a site in x, and in y on a row edge that is also
# an M4 track, so that the M4 pins need no jog.
set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch  [lindex [$m4_grid getGridPatternY 0] 2]
set row_pitch [$site getHeight]
set rows_per_step 1
while {($rows_per_step * $row_pitch) % $m4_pitch} {
  incr rows_per_step
}
set macro_y_step [expr {$rows_per_step * $row_height}]

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Covariance band
# ----------------------------------------------------------------------------
# Macro m holds row bits 64m to 64m+63 and is placed m-th from the west.
# Each pair mirrors its west macro (MY), so both pin edges face the shared
# channel, and the pairs stand back to back across the whole core width.
proc slice_index {inst} {
  if {![regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> index]} {
    utl::error FLW 905 "No bit-slice index in [$inst getName]."
  }
  return $index
}
set regfiles [lsort -command [list apply {{a b} {expr {[slice_index $a] - [slice_index $b]}}}] $regfiles]

set pair_pitch [expr {$core_width / 4.0}]
set channel    [expr {$pair_pitch - 2 * $regfile_width}]
set band_y     $core_ly

for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$core_lx + [snap_up [expr {$pair * $pair_pitch}] $site_width]}]
  set east_x [expr {$core_lx + [snap_down [expr {($pair + 1) * $pair_pitch - $regfile_width}] $site_width]}]
  place_macro_at [lindex $regfiles [expr {2 * $pair}]]     $west_x $band_y MY
  place_macro_at [lindex $regfiles [expr {2 * $pair + 1}]] $east_x $band_y R0
}

set band_channel [expr {[[[lindex $regfiles 1] getBBox] xMin] - [[[lindex $regfiles 0] getBBox] xMax]}]
utl::info FLW 906 [format "Covariance band %.2f um high, %.2f um channels between pin edges." \
  $regfile_height [expr {$band_channel / double($dbu)}]]

# ----------------------------------------------------------------------------
# Coefficient macro
# ----------------------------------------------------------------------------
# It stands at the east edge above the last pair, with a gap of one channel
# width so that the mouth of the last channel stays open, and its pins face
# west across its own channel. A drop-in whose band is taller sets its
# height (COEF_MACRO_Y, die coordinates), so that the TX fence above it
# keeps the release's place.
set coef_x [expr {$core_lx + [snap_down [expr {$core_width - $coef_width}] $site_width]}]
set coef_y [expr {$core_ly + [snap_up [expr {$regfile_height + $channel}] $macro_y_step]}]
if {[info exists ::env(COEF_MACRO_Y)] && $::env(COEF_MACRO_Y) ne ""} {
  set coef_y $::env(COEF_MACRO_Y)
  if {abs([snap_up [expr {$coef_y - $core_ly}] $macro_y_step] - ($coef_y - $core_ly)) > 1e-6
      || $coef_y < $core_ly + $regfile_height} {
    utl::error FLW 911 "COEF_MACRO_Y $coef_y is off the macro grid or inside the band."
  }
}
place_macro_at [lindex $coef_rams 0] $coef_x $coef_y R0

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# A macro whose supply stripes come close to its pin edge needs its pins
# where the router can drop a via onto them. MACRO_SHIFT_SITES moves the
# macros whose names match each pattern by that many sites in x.
if {[info exists ::env(MACRO_SHIFT_SITES)]} {
  foreach {pattern sites} $::env(MACRO_SHIFT_SITES) {
    foreach inst [concat $regfiles $coef_rams] {
      if {[regexp $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $sites * [$site getWidth]}] $y
        $inst setPlacementStatus FIRM
        utl::info FLW 912 [format "%s moved %d sites in x for pin access." [$inst getName] $sites]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [concat $regfiles $coef_rams] {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 907 "[$inst getName] is off the manufacturing grid."
  }
  if {([$box xMin] - round($core_lx * $dbu)) % [$site getWidth]
      || ([$box yMin] - round($core_ly * $dbu)) % [$site getHeight]} {
    utl::error FLW 908 "[$inst getName] is off the row sites."
  }
  if {[$box xMin] < round($core_lx * $dbu) || [$box yMin] < round($core_ly * $dbu)
      || [$box xMax] > round($core_ux * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
    utl::error FLW 909 "[$inst getName] lies outside the core."
  }
}
