# ============================================================================
# check_handoff_sdc.tcl
# Endpoint slacks of the routed block under one SDC
# ============================================================================

foreach lib $::env(CHECK_SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_SDC_NETLIST)
link_design $::env(TOP)
read_spef $::env(CHECK_SDC_SPEF)

# The project's constraints measure the clock arrival as they are read, once
# the tree is marked as built. The hand-off constraints need neither.
set sdc_file $::env(CHECK_SDC_FILE)
if {$::env(CHECK_SDC_KIND) eq "source"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file

# ============================================================================
# Reference register
# ============================================================================

# Port budgets count from one register's clock pin. The project's SDC picks
# it at this corner as it is read, the hand-off SDC names the one picked at
# the typical corner. Its late and early clock arrival here go beside the
# slacks, so that the view check can tell a moved reference from a moved
# path.
if {$::env(CHECK_SDC_KIND) eq "source"} {
    set names [array names ::clock_arrival::chosen aclk,*]
    if {[llength $names] != 1} {
        error "expected one aclk reference register, found [llength $names]"
    }
    set reference $::clock_arrival::chosen([lindex $names 0])
} else {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    if {[llength $names] != 1
        || ![regexp {\{([^\}]+)\}} [lindex $names 0] -> name]} {
        error "expected one reference register in $sdc_file, found [llength $names]"
    }
    set reference [get_pins $name]
}

proc clock_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    return [sta::time_sta_ui [$path arrival]]
}

# ============================================================================
# Slacks
# ============================================================================

# Worst slack of every endpoint, setup and hold, in ps
set slacks [dict create]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        set key "$side [get_full_name [$end pin]]"
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
        }
    }
}

set reference_line [format "reference %s\t%.3f\t%.3f" [get_full_name $reference] \
                        [clock_arrival $reference max] [clock_arrival $reference min]]

set channel [open $::env(CHECK_SDC_SLACKS).partial w]
puts $channel $reference_line
dict for {key slack} $slacks {
    puts $channel [format "%s\t%.3f" $key $slack]
}
close $channel
file rename -force $::env(CHECK_SDC_SLACKS).partial $::env(CHECK_SDC_SLACKS)
puts "check_handoff_sdc: [dict size $slacks] endpoint slacks under [file tail $sdc_file]"
