# ============================================================================
# pin_order.tcl
# Signal pins of a DEF in order along each edge
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh pin_order.tcl DEF PIN_ORDER"
    exit 2
}
lassign $argv def_file order_file

# ============================================================================
# Read the PINS section
# ============================================================================

# The text between PINS and END PINS is joined and split at each ';', so that
# every pin becomes one statement whatever its line breaks.
set channel [open $def_file]
set in_pins 0
set statements {}
set text ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
             $line -> die_x1 die_y1 die_x2 die_y2]} continue
    if {[regexp {^\s*PINS\s+\d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {[regexp {^\s*END\s+PINS} $line]} break
    append text " $line"
}
close $channel

if {!$in_pins || ![info exists dbu] || ![info exists die_x2]} {
    puts stderr "pin_order: $def_file has no UNITS, DIEAREA or PINS"
    exit 1
}

# ============================================================================
# Pin centres
# ============================================================================

# Offsets of a pin shape turn with the pin's orientation
array set turn {
    N  {1 0 0 1}    S  {-1 0 0 -1}   E  {0 1 -1 0}    W  {0 -1 1 0}
    FN {-1 0 0 1}   FS {1 0 0 -1}    FE {0 1 1 0}     FW {0 -1 -1 0}
}

set pins {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    if {[regexp {\+\s*SPECIAL\M|\+\s*USE\s+(POWER|GROUND)} $statement]} continue
    if {![regexp {\+\s*DIRECTION\s+(\S+)} $statement -> direction]} {
        set direction INOUT
    }
    if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
              $statement -> layer x1 y1 x2 y2]
        || ![regexp {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                 $statement -> origin_x origin_y orient]} {
        puts stderr "pin_order: pin $name has no placed shape"
        exit 1
    }
    lassign $turn($orient) a b c d
    set offset_x [expr {($x1 + $x2) / 2.0}]
    set offset_y [expr {($y1 + $y2) / 2.0}]
    set x [expr {($origin_x + $a * $offset_x + $b * $offset_y) / double($dbu)}]
    set y [expr {($origin_y + $c * $offset_x + $d * $offset_y) / double($dbu)}]

    # Nearest edge of the die
    set gaps [list \
        west  [expr {$x - $die_x1 / double($dbu)}] \
        east  [expr {$die_x2 / double($dbu) - $x}] \
        south [expr {$y - $die_y1 / double($dbu)}] \
        north [expr {$die_y2 / double($dbu) - $y}]]
    set edge west
    set nearest [dict get $gaps west]
    dict for {side gap} $gaps {
        if {$gap < $nearest} {
            set edge $side
            set nearest $gap
        }
    }

    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $along $name [string tolower $direction] $layer $x $y]
}

# ============================================================================
# Report
# ============================================================================

set out [open $order_file w]
puts $out "# [string repeat = 76]"
puts $out "# [file tail $order_file]"
puts $out "# Signal pins of the routed block by edge"
puts $out "# [string repeat = 76]"
puts $out "# Written by make handoff from the routed DEF. West and east edges run from"
puts $out "# south to north, north and south edges from west to east. Each position is"
puts $out "# the centre of the pin shape, in um."
puts $out [format "# %-6s %5s  %-16s %-10s %-6s %10s %10s" edge index port direction layer x y]
foreach edge {west north east south} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin side along name direction layer x y
        puts $out [format "  %-6s %5d  %-16s %-10s %-6s %10.3f %10.3f" \
                       $edge [incr index] $name $direction $layer $x $y]
    }
}
close $out
