# ============================================================================
# handoff_short_latency.tcl
# Deliberate test bug: models with a shortened aclk latency
# ============================================================================

# Every entry of the aclk clock tree tables in the slow and fast models is
# made 25 ps shorter. The boundary timing must find the model optimistic.
set folder [expr {$argc ? [lindex $argv 0] : "build/handoff"}]
set shortening 25.0

foreach corner {slow fast} {
    set path [file join $folder kirtle_npa_$corner.lib]
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    # Line by line through the pin group of aclk, up to the next pin
    set in_aclk 0
    set in_tree 0
    set changed 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
            set in_aclk [expr {$pin eq "aclk"}]
            set in_tree 0
        } elseif {$in_aclk && [regexp {^\s*timing\(\)} $line]} {
            set in_tree 0
        } elseif {$in_aclk && [regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
            set in_tree 1
        } elseif {$in_tree && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
            set values [lmap value [split $values ,] { format %.2f [expr {$value - $shortening}] }]
            set line "$head[join $values ,]$tail"
            incr changed
        }
        lappend out $line
    }
    if {!$changed} {
        error "$path: no aclk clock tree tables"
    }

    set channel [open $path w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts "$path: $changed aclk clock tree tables $shortening ps shorter"
}
