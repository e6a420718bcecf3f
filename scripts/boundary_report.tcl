# ============================================================================
# boundary_report.tcl
# Interface slacks of the model against the routed block
# ============================================================================

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh boundary_report.tcl FOLDER CORNER..."
    exit 2
}
set folder  [lindex $argv 0]
set corners [lrange $argv 1 end]

# The tolerance and the latency budget are derived in the integration notes
set tolerance      $::env(BOUNDARY_TOLERANCE)
set latency_budget 350.0

set rows {
    rx0 setup  rx0 hold  rxc setup  rxc hold  rx1 setup  rx1 hold
    tx setup  tx hold  tx_window setup  tx_window hold
    rx0_window setup  rx0_window hold  rxc_window setup  rxc_window hold
    rx1_window setup  rx1_window hold
    aclk latency
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc read_results {file} {
    set values [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\w+)\t(\w+)\t(-?[0-9.]+)$} $line -> row check value]} {
            error "unread line in $file: $line"
        }
        dict set values "$row $check" $value
    }
    close $channel
    return $values
}

puts "Boundary slacks in ps, Liberty model with the context constraints against"
puts "the routed netlist with the mode constraints. A window row gives the slack"
puts "against the context's window at the block pins in the model, and the slack"
puts "of the same paths into the routed block. aclk latency is the latest arrival"
puts "at a block register, as slack against $latency_budget ps. The model may be"
puts "optimistic by $tolerance ps at most."
puts ""
puts [format "%-6s %-11s %-8s %9s %9s %9s  %s" corner interface check model routed difference verdict]

foreach corner $corners {
    set missing 0
    foreach view {model netlist} {
        set file [file join $folder ${view}_$corner.tsv]
        if {![file exists $file]} {
            fail "$corner: no $view results, see [file rootname $file].log"
            set missing 1
            continue
        }
        if {[catch {read_results $file} results($view)]} {
            fail "$corner: $results($view)"
            set missing 1
        }
    }
    if {$missing} continue

    foreach {row check} $rows {
        set key "$row $check"
        if {![dict exists $results(model) $key] || ![dict exists $results(netlist) $key]} {
            fail "$corner $row $check: no figure in both views"
            continue
        }
        set model  [dict get $results(model) $key]
        set routed [dict get $results(netlist) $key]
        if {$check eq "latency"} {
            set model  [expr {$latency_budget - $model}]
            set routed [expr {$latency_budget - $routed}]
        }
        set difference [expr {$model - $routed}]

        set verdict pass
        if {$model < 0 || $routed < 0} {
            set verdict miss
            fail [format "%s %s %s: slack %.2f ps in the model, %.2f ps in the routed block" \
                      $corner $row $check $model $routed]
        } elseif {$difference > $tolerance} {
            set verdict optimistic
            fail [format "%s %s %s: model optimistic by %.2f ps against the routed block" \
                      $corner $row $check $difference]
        }
        puts [format "%-6s %-11s %-8s %9.2f %9.2f %9.2f  %s" $corner $row $check $model $routed \
                  $difference $verdict]
    }
}

puts ""
if {$failures} {
    puts "boundary: $failures failures"
    exit 1
}
puts "boundary: model within $tolerance ps of the routed block at [join $corners { and }]"
exit 0
