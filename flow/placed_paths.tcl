# ============================================================================
# placed_paths.tcl
# Setup paths of a placed or routed layout at the slow corner, by unit
# ============================================================================
# The unit of a path is the first instance name of its endpoint. Cell
# delay runs from an input pin to an output of one instance, wire delay from
# a driver to its load.

set odb_file   $::env(PATHS_ODB)
set sdc_file   $::env(PATHS_SDC)
set parasitics [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "placement"}]
set worst      [expr {[info exists ::env(PATHS_WORST)] ? $::env(PATHS_WORST) : 20}]
set per_unit   [expr {[info exists ::env(PATHS_PER_UNIT)] ? $::env(PATHS_PER_UNIT) : 5}]
set watch      [expr {[info exists ::env(PATHS_WATCH)] ? $::env(PATHS_WATCH) : 0.0}]
set tree_built [expr {[info exists ::env(PATHS_TREE_BUILT)] ? $::env(PATHS_TREE_BUILT) : 0}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

set ::clock_tree_built $tree_built
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
proc unit_of {name} {
  set first [lindex [split $name "./"] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return "(top)"
}

proc path_unit {pin} {
  return [unit_of [get_full_name $pin]]
}

proc path_split {path_end} {
  set cell 0.0
  set wire 0.0
  set cells 0
  set last_pin ""
  set last_time 0.0
  foreach point [get_property $path_end points] {
    set pin  [get_property $point pin]
    set time [expr {[get_property $point arrival] * 1.0}]
    if {$last_pin ne ""} {
      set delta [expr {$time - $last_time}]
      set last_inst [file dirname [get_full_name $last_pin]]
      set this_inst [file dirname [get_full_name $pin]]
      if {$last_inst eq $this_inst && [get_full_name $last_pin] ne [get_full_name $pin]} {
        set cell [expr {$cell + $delta}]
        incr cells
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set last_pin $pin
    set last_time $time
  }
  return [list $cell $wire $cells]
}

proc path_line {path_end} {
  lassign [path_split $path_end] cell wire cells
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  return [format "%8.1f %7.1f %7.1f %5d  %-16s %-16s %s -> %s" \
            [get_property $path_end slack] $cell $wire $cells \
            [path_unit $start] [path_unit $end] [get_full_name $start] [get_full_name $end]]
}

set header [format "%8s %7s %7s %5s  %-16s %-16s %s" slack cell wire cells from_unit to_unit path]

# ----------------------------------------------------------------------------
# Endpoints by unit
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]

set units [dict create]
foreach path_end $ends {
  set unit  [path_unit [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0.0 0 {}]
  }
  lassign [dict get $units $unit] worst_slack failing tns count paths
  incr count
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  if {[llength $paths] < $per_unit} {
    lappend paths $path_end
  }
  dict set units $unit [list [expr {min($worst_slack, $slack)}] $failing $tns $count $paths]
}

puts "placed_paths: [file tail $odb_file], [file tail $sdc_file], corner slow,\
  parasitics from $parasitics, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts ""
puts "Endpoints by unit (setup, ps)"
puts [format "  %-18s %8s %8s %10s %8s" unit worst failing tns endpoints]
set total_failing 0
set total_tns 0.0
foreach entry [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0]}]] {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] worst_slack failing tns count paths
  incr total_failing $failing
  set total_tns [expr {$total_tns + $tns}]
  puts [format "  %-18s %8.1f %8d %10.1f %8d" $unit $worst_slack $failing $tns $count]
}
puts [format "  %-18s %8s %8d %10.1f %8d" all "" $total_failing $total_tns [llength $ends]]

puts ""
puts "Worst $worst paths"
puts "  $header"
foreach path_end [lrange $ends 0 [expr {$worst - 1}]] {
  puts "  [path_line $path_end]"
}

foreach entry [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0]}]] {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] worst_slack failing tns count paths
  if {$worst_slack >= $watch} {
    continue
  }
  puts ""
  puts "Unit $unit, worst [llength $paths] endpoints"
  puts "  $header"
  foreach path_end $paths {
    puts "  [path_line $path_end]"
  }
}

puts ""
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "placed_paths: done"
