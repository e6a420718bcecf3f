# ============================================================================
# scan_description.tcl
# Scan chain description of the routed block
# ============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_description.tcl CHAIN_LIST NETLIST DESCRIPTION"
    exit 2
}
lassign $argv list_file netlist_file description_file

proc fail {message} {
    puts stderr "scan_description: $message"
    exit 1
}

# ============================================================================
# Stitched chains
# ============================================================================

set chains {}
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> chain scan_in scan_out length]} {
        if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
            fail "chain $chain runs from $scan_in to $scan_out"
        }
        dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length flops {}]
        continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s*$} $line -> position flop] || ![info exists chain]} {
        fail "unread line in $list_file: $line"
    }
    set flops [dict get $chains $chain flops]
    if {$position != [llength $flops] + 1} {
        fail "chain $chain: position $position after [llength $flops] flops"
    }
    dict set chains $chain flops [linsert $flops end $flop]
}
close $channel

if {![dict size $chains]} {
    fail "no chains in $list_file"
}

# ============================================================================
# Routed netlist
# ============================================================================

# Instance names and cells, escaped names without their backslash
set cells [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s+\(} $line -> cell name]} {
        dict set cells $name $cell
    }
}
close $channel

set total 0
dict for {chain fields} $chains {
    set flops [dict get $fields flops]
    if {[llength $flops] != [dict get $fields length]} {
        fail "chain $chain lists [llength $flops] flops, its header [dict get $fields length]"
    }
    foreach flop $flops {
        if {![dict exists $cells $flop]} {
            fail "chain $chain: $flop is not in $netlist_file"
        }
        if {![string match SDF* [dict get $cells $flop]]} {
            fail "chain $chain: $flop is a [dict get $cells $flop], not a scan flop"
        }
        if {[info exists seen($flop)]} {
            fail "$flop stands in chains $seen($flop) and $chain"
        }
        set seen($flop) $chain
    }
    incr total [llength $flops]
}

# ============================================================================
# Description
# ============================================================================

set out [open $description_file w]
puts $out "# [string repeat = 76]"
puts $out "# [file tail $description_file]"
puts $out "# Scan chains of the routed kirtle_npa"
puts $out "# [string repeat = 76]"
puts $out "# Written by make handoff from the scan stitcher's list. Every flop is a"
puts $out "# scan flop of the routed netlist. Chains shift from scan_in to scan_out on"
puts $out "# the rising edge of aclk, with scan_mode and scan_en at 1. Each flop passes"
puts $out "# its bit on inverted (QN), so a bit leaves scan_out inverted once per flop"
puts $out "# of its chain."
puts $out ""
puts $out [format "# %-6s %-12s %-12s %s" chain scan_in scan_out length]
dict for {chain fields} $chains {
    puts $out [format "  %-6s %-12s %-12s %d" $chain [dict get $fields scan_in] \
                   [dict get $fields scan_out] [dict get $fields length]]
}
puts $out [format "# %d flops in %d chains" $total [dict size $chains]]
puts $out ""
puts $out [format "# %-6s %-9s %s" chain position instance]
dict for {chain fields} $chains {
    set position 0
    foreach flop [dict get $fields flops] {
        puts $out [format "  %-6s %-9d %s" $chain [incr position] $flop]
    }
}
close $out
