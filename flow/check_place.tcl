# ============================================================================
# check_place.tcl
# Constraint, macro and supply checks of the placed layout
# ============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL: no placed layout at $::env(CHECK_DEF)"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraint queries
# ----------------------------------------------------------------------------
# Each object query of the SDC is wrapped, so that every pattern it names is
# looked up alone. A pattern that finds nothing is a constraint that matches
# nothing, even where other patterns of the same query match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::${query}_unchecked
  catch {rename ::$query {}}
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set result [uplevel 1 [list ::sta::QUERY_unchecked {*}$args]]
    if {!$::reading_sdc || "-quiet" in $args} {
      return $result
    }
    if {"-of_objects" in $args} {
      if {[llength $result] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $result
    }
    set flags [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {[llength [::sta::QUERY_unchecked {*}$flags -quiet [list $pattern]]] == 0} {
        lappend ::unmatched "QUERY $flags $pattern"
      }
    }
    return $result
  }]
  interp alias {} ::$query {} ::sta::$query
}

set reading_sdc 1
read_sdc $::env(SDC_FILE)
set reading_sdc 0
foreach entry $unmatched {
  fail "constraint query matches nothing: $entry"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# check_setup only warns, so its report is read back. Two kinds of endpoint
# are unconstrained by design and pass: the tclk port, which is the source
# of the forwarded clock, and the first flop of a reset synchronizer, whose
# only input is the asynchronous rst_n (bounded by set_max_delay alone).
# Spare flops with a tied clock are unclocked by design.
set report_file [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
set report [open $report_file]
set lines  [split [read $report] "\n"]
close $report

# Spare flops have their clock pin tied low on purpose and count as
# unclocked. One passes only if a TIELO cell drives that pin.
proc tied_low {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}

set listing ""
foreach line $lines {
  puts $line
  if {[regexp {There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register)} $line -> verb what]} {
    set listing $what
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> endpoint] || $listing eq ""} {
    set listing ""
    continue
  }
  if {[string match unclocked* $listing]} {
    if {[string match spare_*/CLK $endpoint] && [tied_low $endpoint]} {
      puts "  passed: $endpoint is a spare flop with its clock tied low"
      continue
    }
    fail "unclocked register $endpoint"
    continue
  }
  if {[llength [get_ports -quiet $endpoint]] && $endpoint in $forwarded} {
    puts "  passed: $endpoint is the source of a forwarded clock"
    continue
  }
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin]} {
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {
      get_full_name $start
    }]]
    if {$starts eq "rst_n"} {
      puts "  passed: $endpoint is reached from rst_n alone"
      continue
    }
  }
  fail "unconstrained endpoint $endpoint"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set site   [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth]
      || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "macro $name is off the row sites"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Cells on macros, overlaps and off-site cells
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins found"
}

# The grid itself must reach every instance on both nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  } elseif {$message ne "" && !$message} {
    fail "$net grid leaves instances unconnected"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: passed ($supply_pins supply pins, [llength $macros] macros)"
