# ============================================================================
# layout_figures.tcl
# Utilization and cell list of a layout
# ============================================================================

if {![file readable $::env(LAYOUT_DEF)]} {
  puts "layout_figures: cannot read the layout $::env(LAYOUT_DEF)"
  exit 1
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "layout_figures: no design in $::env(LAYOUT_DEF)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Areas
# ============================================================================

# Fillers and decaps fill the rows after placement and are not counted.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Spare cells count toward utilization but not toward the functional cells,
# and stay out of the cell list that gives the threshold shares.
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set cells      0
set macros     0
set spares     0
set spares_used 0
set cell_list  [open $::env(LAYOUT_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] \
        || [string match DECAP* $name]} {
    puts $cell_list $name
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares

    # A spare is in use once an input has left its group's tie net.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && ![string match spare_*_tie_lo [[$iterm getNet] getName]]} {
        incr spares_used
        break
      }
    }
    continue
  }
  puts $cell_list $name
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
close $cell_list

if {$core_area <= 0 || $cells == 0} {
  puts "layout_figures: no core or no cells in $::env(LAYOUT_DEF)"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

puts "layout_figures: [file tail $::env(LAYOUT_DEF)]"
puts [format "  %-14s %10.1f um2  %s" "Core"   $core_area "[format %.1f [expr {[$core dx] / double($dbu)}]] x [format %.1f [expr {[$core dy] / double($dbu)}]] um"]
puts [format "  %-14s %10.1f um2  %d instances" "Cells"  $cell_area $cells]
puts [format "  %-14s %10.1f um2  %d instances" "Macros" $macro_area $macros]
puts [format "  %-14s %10.1f um2  %d instances, %d in use" "Spare cells" $spare_area $spares $spares_used]
puts [format "  %-14s %10.1f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
exit 0
