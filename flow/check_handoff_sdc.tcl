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

set channel [open $::env(CHECK_SDC_SLACKS).partial w]
dict for {key slack} $slacks {
    puts $channel [format "%s\t%.3f" $key $slack]
}
close $channel
file rename -force $::env(CHECK_SDC_SLACKS).partial $::env(CHECK_SDC_SLACKS)
puts "check_handoff_sdc: [dict size $slacks] endpoint slacks under [file tail $sdc_file]"
