# ============================================================================
# eco1_paths.tcl
# Slack of the endpoints that ECO 1 touches
# ============================================================================

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(TOP)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# Endpoint groups
proc matching_pins {pattern} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# The hold flop and the flop after it in its chain, found by their nets
set hold_pins {}
set link_pins {}
set hold_net [get_nets -quiet eco1_step_hold_n]
if {[llength $hold_net]} {
  foreach pin [get_pins -of_objects $hold_net] {
    set name [get_full_name $pin]
    if {[string match spare_*_flop/QN $name]} {
      lappend hold_pins [get_pins [file dirname $name]/D]
    } elseif {[string match */SI $name]} {
      lappend link_pins $pin
    }
  }
}

set groups [list \
  "tap registers"        [matching_pins {u_target_adapt.tap*/D}] \
  "read queue bit 4"     [matching_pins {u_config.entry_data\[?\]\[4\]*/D}] \
  "hold flop"            $hold_pins \
  "chain link after it"  $link_pins]

# Paths through the new gates, on the ECO layout only
set through {}
foreach {label net} {"through update gate" eco1_close_update "through read-back" eco1_read_bit4} {
  set net_pins {}
  foreach item [get_nets -quiet $net] {
    set net_pins [concat $net_pins [get_pins -of_objects $item]]
  }
  lappend through $label $net_pins
}

# Worst setup and hold slack of each group, in ps
puts [format "eco1_paths: %s %s" $::env(PATHS_MODE) $::env(PATHS_CORNER)]
foreach {label pins} [concat $groups $through] {
  if {[llength $pins] == 0} {
    puts [format "  %-22s %6s %10s %10s" $label 0 - -]
    continue
  }
  set worst {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
    if {$label in {"through update gate" "through read-back"}} {
      set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      lappend worst -
    } else {
      lappend worst [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  puts [format "  %-22s %6d %10s %10s" $label [llength $pins] {*}$worst]
}
