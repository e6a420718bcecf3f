# ============================================================================
# clock_report.tcl
# Clock insertion, skew and lane skew against targets
# ============================================================================

# Times are in ps. Arrivals are late arrivals at the corner read, with the
# derates of the constraints and the clocks propagated.

set limits [dict create \
  aclk_insertion   350.0 \
  aclk_skew         80.0 \
  tclk_insertion   420.0 \
  divider_arrival  260.0 \
  rclk_insertion   200.0 \
  lane_skew         35.0 \
  all_lanes_skew    60.0 \
  tx_spread         50.0]

# A run may tighten a limit, as in CLOCK_LIMITS="aclk_skew=60", but never
# relax one.
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach setting $::env(CLOCK_LIMITS) {
    lassign [split $setting =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]
        || $value > [dict get $limits $name]} {
      puts "clock_report: refused limit setting $setting"
      exit 1
    }
    dict set limits $name $value
  }
}

set mode    [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner  [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set figures [expr {![info exists ::env(CLOCK_FIGURES)] || $::env(CLOCK_FIGURES)}]

# ============================================================================
# Layout
# ============================================================================

if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set layout $::env(CLOCK_DB)
} else {
  set layout $::env(CLOCK_DEF)
}
if {![file readable $layout]} {
  puts "clock_report: cannot read the layout $layout"
  exit 1
}

if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# Standard cells before the macros, whose Liberty would set other units
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Constraints
# ============================================================================

# A clock-path slew limit in the constraints is noted as it is read, so that
# the slew of every clock-tree pin can be held to it below.
set clock_path_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "clock_report: cannot read the parasitics $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Arrivals are otherwise found only on demand, and a vertex that no search
# has reached yet reports none.
sta::find_requireds

# ============================================================================
# Measurement
# ============================================================================

set results {}
set failed  0

proc record {label key value} {
  global limits results failed
  set limit [dict get $limits $key]
  if {$value eq ""} {
    lappend results [list $label "-" $limit "FAIL (not measured)"]
    incr failed
  } elseif {$value > $limit} {
    lappend results [list $label [format %.1f $value] $limit FAIL]
    incr failed
  } else {
    lappend results [list $label [format %.1f $value] $limit PASS]
  }
}

set problems 0
proc problem {message} {
  global failed problems
  incr failed
  incr problems
  if {$problems <= 10} {
    puts "clock_report: $message"
  } elseif {$problems == 11} {
    puts "clock_report: further problems are counted, not shown"
  }
}

# Late arrival of the rising clock edge at a clock pin, or "" where none
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Late arrival of data at a pin, with the start of its path
proc data_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return {}
  }
  set start [get_full_name [lindex [$path pins] end]]
  return [list [expr {[$path arrival] * 1e12}] $start]
}

# Earliest and latest clock arrival over a set of clock pins
proc arrival_range {pins} {
  set earliest {}
  set latest   {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      problem "no clock arrives at [get_full_name $pin]"
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}

proc show {label range} {
  lassign $range earliest latest
  if {$earliest eq ""} {
    return
  }
  puts [format "  %-22s earliest %7.1f  %s" $label {*}$earliest]
  puts [format "  %-22s latest   %7.1f  %s" "" {*}$latest]
}

puts ""
puts "Clock report, mode $mode, corner $corner, [file tail $layout]"
puts "Parasitics $parasitics"
puts ""

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    problem "clock [get_name $clock] is not propagated"
  }
}

if {$figures} {

  # --------------------------------------------------------------------------
  # ACLK sinks
  # --------------------------------------------------------------------------
  # Flops and the macros' first clock pins come from the register query. The
  # register files' write clocks and the clock gates are added by cell.
  set register_sinks [all_registers -clock aclk -clock_pins]
  set gate_sinks     {}
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set gate   [string match ICG* [get_property $cell ref_name]]
    if {[$master isBlock] || $gate} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          continue
        }
        if {$gate} {
          lappend gate_sinks $pin
        } else {
          lappend register_sinks $pin
        }
      }
    }
  }
  set register_sinks [lsort -unique $register_sinks]
  set aclk_count     [llength $register_sinks]

  if {[llength $register_sinks] == 0} {
    problem "no ACLK registers"
    set aclk_range {{} {}}
  } else {
    # A clock gate's input sits inside the tree, so insertion and skew count
    # the flops behind it and not the gate itself.
    set aclk_range [arrival_range $register_sinks]
    show "ACLK sinks ($aclk_count)" $aclk_range
    show "Clock gates" [arrival_range $gate_sinks]
  }
  lassign $aclk_range earliest latest
  if {$earliest ne "" && $latest ne ""} {
    record "ACLK insertion" aclk_insertion [lindex $latest 0]
    record "ACLK skew" aclk_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  } else {
    record "ACLK insertion" aclk_insertion ""
    record "ACLK skew" aclk_skew ""
  }

  # --------------------------------------------------------------------------
  # TCLK
  # --------------------------------------------------------------------------
  # The tclk pin starts a generated clock and holds no arrival of its own.
  # Its late latency is the capture clock delay of a hold check at a TX port.
  set tclk_port  [get_ports tclk]
  set tx_ports   [get_ports {tx_data[*] tx_valid tx_resp}]
  set tclk_delay ""
  foreach path_end [find_timing_paths -to $tx_ports -path_delay min -group_path_count 1] {
    if {[get_name [$path_end target_clk]] eq "tclk"} {
      set tclk_delay [expr {[$path_end target_clk_delay] * 1e12}]
    }
  }
  record "TCLK insertion" tclk_insertion $tclk_delay

  set divider_clock [get_fanin -to $tclk_port -flat -startpoints_only]
  set divider_arrival ""
  if {[llength $divider_clock] != 1} {
    problem "[llength $divider_clock] registers drive tclk, one expected"
  } else {
    set divider_arrival [clock_arrival $divider_clock]
    if {$divider_arrival ne ""} {
      puts [format "  %-22s %7.1f  %s" "Divider clock" $divider_arrival \
              [get_full_name $divider_clock]]
    }
  }
  record "Divider ACLK arrival" divider_arrival $divider_arrival

  # --------------------------------------------------------------------------
  # RX lanes
  # --------------------------------------------------------------------------
  # Clock minus data is taken at every capture flop, the first flops after
  # the lane's pins.
  set lanes {
    "Lane 0" rclk0 {rx0_data[*]}
    "Lane C" rclkc {rxc_tbit[*] rxc_valid rxc_pkt}
    "Lane 1" rclk1 {rx1_data[*]}
  }
  set all_offsets {}
  set lanes_measured 0
  foreach {lane clock patterns} $lanes {
    set lane_ports [get_ports $patterns]
    set lane_sinks [all_registers -clock $clock -clock_pins]
    if {[llength $lane_sinks] == 0} {
      problem "no flops on $clock"
      record "[string toupper $clock] insertion" rclk_insertion ""
    } else {
      set range [arrival_range $lane_sinks]
      show "[string toupper $clock] flops" $range
      set latest [lindex $range 1]
      record "[string toupper $clock] insertion" rclk_insertion \
        [expr {$latest eq "" ? "" : [lindex $latest 0]}]
    }

    set port_names {}
    foreach port $lane_ports {
      lappend port_names [get_full_name $port]
    }
    set offsets {}
    foreach data_pin [get_fanout -from $lane_ports -flat -endpoints_only] {
      lassign [data_arrival $data_pin] data_time start
      if {$start ni $port_names} {
        problem "capture pin [get_full_name $data_pin] is not reached from its lane's pins"
        continue
      }
      set clock_pin [get_pins -of_objects [get_cells -of_objects $data_pin] \
                       -filter "is_register_clock"]
      set clock_time [clock_arrival $clock_pin]
      if {$clock_time eq ""} {
        problem "no $clock arrival at [get_full_name $clock_pin]"
        continue
      }
      lappend offsets [expr {$clock_time - $data_time}]
    }
    if {[llength $offsets] != [llength $lane_ports]} {
      problem "$lane: [llength $offsets] capture flops for [llength $lane_ports] pins"
      record "$lane skew" lane_skew ""
      continue
    }
    set offsets [lsort -real $offsets]
    puts [format "  %-22s clock - data %7.1f to %7.1f over %d flops" \
            $lane [lindex $offsets 0] [lindex $offsets end] [llength $offsets]]
    record "$lane skew" lane_skew [expr {[lindex $offsets end] - [lindex $offsets 0]}]
    lappend all_offsets {*}$offsets
    incr lanes_measured
  }
  if {$lanes_measured != [llength $lanes] / 3} {
    record "RX skew over all lanes" all_lanes_skew ""
  } else {
    set all_offsets [lsort -real $all_offsets]
    record "RX skew over all lanes" all_lanes_skew \
      [expr {[lindex $all_offsets end] - [lindex $all_offsets 0]}]
  }

  # --------------------------------------------------------------------------
  # TX pins
  # --------------------------------------------------------------------------
  set tx_offsets {}
  foreach port $tx_ports {
    set arrival [data_arrival [sta::get_port_pin_error "pin" $port]]
    if {$arrival eq "" || $tclk_delay eq ""} {
      problem "no arrival at [get_full_name $port]"
      continue
    }
    lappend tx_offsets [expr {[lindex $arrival 0] - $tclk_delay}]
  }
  if {[llength $tx_offsets] != [llength $tx_ports]} {
    record "TX spread against TCLK" tx_spread ""
  } else {
    set tx_offsets [lsort -real $tx_offsets]
    puts [format "  %-22s data - tclk %7.1f to %7.1f over %d pins" \
            "TX pins" [lindex $tx_offsets 0] [lindex $tx_offsets end] [llength $tx_offsets]]
    record "TX spread against TCLK" tx_spread \
      [expr {[lindex $tx_offsets end] - [lindex $tx_offsets 0]}]
  }
}

# ============================================================================
# Clock-path slew
# ============================================================================

# Every pin of the clock network, from buffers and gates to the sinks' clock
# pins, is held to the tightest limit that the constraints set.
if {[llength $clock_path_limits] > 0} {
  set slew_limit [lindex [lsort -real $clock_path_limits] 0]
  dict set limits clock_slew $slew_limit
  set worst ""
  set over  0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $slew_limit} {
      incr over
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    record "Clock-path slew" clock_slew ""
  } else {
    puts [format "  %-22s worst %7.1f  %s, %d of %d pins over" "Clock-path slew" {*}$worst $over $count]
    record "Clock-path slew" clock_slew [lindex $worst 0]
  }
} else {
  puts "  No clock-path slew limit in the constraints of mode $mode"
}

# ============================================================================
# Report
# ============================================================================

set rule [string repeat - 72]
puts ""
puts $rule
puts [format "%-32s %12s %12s  %s" Figure "Value (ps)" "Limit (ps)" Result]
puts $rule
foreach row $results {
  lassign $row label value limit result
  puts [format "%-32s %12s %12.1f  %s" $label $value $limit $result]
}
puts $rule

foreach row $results {
  lassign $row label value limit result
  if {$value eq "-"} {
    puts "clock_report: $label was not measured"
  } elseif {$result eq "FAIL"} {
    puts "clock_report: missed $label, $value ps against [format %.1f $limit] ps"
  }
}

if {$failed > 0} {
  puts "clock_report: FAIL ($failed misses)"
  exit 1
}
puts "clock_report: PASS"
exit 0
