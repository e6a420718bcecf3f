# ============================================================================
# check_handoff.tcl
# Checks of the hand-off LEF and Liberty views
# ============================================================================

package require json

set top         $::env(TOP)
set folder      $::env(CHECK_HANDOFF_DIR)
set rtl_file    $::env(CHECK_RTL)
set def_file    $::env(CHECK_DEF)
set design_file $::env(CHECK_DESIGN)
set corners     $::env(CHECK_CORNERS)
set sdc_folder  $::env(CHECK_SDC_DIR)
set sdc_runs    $::env(CHECK_SDC_RUNS)

set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Bodies of the groups that open at each match of pattern, braces and all
proc group_bodies {text pattern {count 0}} {
    set bodies {}
    set from 0
    while {[regexp -indices -start $from $pattern $text found]} {
        set start [string first "\{" $text [lindex $found 1]]
        if {$start < 0} break
        set depth 0
        for {set at $start} {$at < [string length $text]} {incr at} {
            switch -- [string index $text $at] {
                "\{" { incr depth }
                "\}" { if {[incr depth -1] == 0} break }
            }
        }
        lappend bodies [string range $text $start $at]
        if {[llength $bodies] == $count} break
        set from [expr {$at + 1}]
    }
    return $bodies
}

proc group_body {text pattern} {
    lindex [group_bodies $text $pattern 1] 0
}

# ============================================================================
# Reference ports and size
# ============================================================================

# Ports of the RTL top, bit by bit, from its ANSI header
set rtl [read_text $rtl_file]
regsub -all -line {//.*$} $rtl "" rtl
regsub -all {/\*.*?\*/} $rtl "" rtl
set header [group_body [string map {( \{ ) \}} $rtl] "module\\s+$top\\M"]
set rtl_ports [dict create]
set rtl_buses {}
foreach line [split $header "\n"] {
    if {![regexp {^\s*(input|output|inout)\M(.*)$} $line -> direction rest]} continue
    set msb ""
    regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $rest -> msb lsb
    regsub -all {\[[^\]]*\]} $rest "" rest
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $rest] {
        if {$name in {logic wire reg signed unsigned var}} continue
        if {$msb eq ""} {
            dict set rtl_ports $name $direction
            continue
        }
        lappend rtl_buses $name
        set low  [expr {min($msb, $lsb)}]
        set high [expr {max($msb, $lsb)}]
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set rtl_ports "$name\[$bit\]" $direction
        }
    }
}
if {![dict size $rtl_ports]} {
    miss "no ports of $top read from $rtl_file"
}

# Die size from the routed DEF
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
             $line -> x1 y1 x2 y2]} {
        break
    }
}
close $channel
if {![info exists dbu] || ![info exists x2]} {
    miss "no UNITS or DIEAREA in $def_file"
    set die_width 0
    set die_height 0
} else {
    set die_width  [expr {($x2 - $x1) / double($dbu)}]
    set die_height [expr {($y2 - $y1) / double($dbu)}]
}

set clock_ports [lmap clock [dict get [json::json2dict [read_text $design_file]] clocks] {
    dict get $clock port
}]

puts [format "reference: %d ports of %s, die %.3f x %.3f um, clocks %s" \
          [dict size $rtl_ports] $top $die_width $die_height $clock_ports]

# Compare a view's pins with the RTL, each a pair of name and direction
proc compare_ports {view pins} {
    global rtl_ports rtl_buses
    set found 0
    foreach {name direction} $pins {
        if {$name in $rtl_buses} continue
        if {![dict exists $rtl_ports $name]} {
            miss "$view has port $name, which the RTL lacks"
            continue
        }
        set expected [dict get $rtl_ports $name]
        if {$direction ne $expected} {
            miss "$view gives $name as $direction, the RTL as $expected"
        }
        incr found
        set seen($name) 1
    }
    foreach name [dict keys $rtl_ports] {
        if {![info exists seen($name)]} {
            miss "$view lacks port $name ([dict get $rtl_ports $name])"
        }
    }
    return $found
}

# ============================================================================
# Files
# ============================================================================

foreach name [list $top.gds $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc ${top}_context.sdc] {
    set path [file join $folder $name]
    if {![file exists $path] || [file size $path] == 0} {
        miss "no view $path"
    }
}

set pins_file [file join $folder ${top}_pins.txt]
if {![file exists $pins_file]} {
    miss "no pin order $pins_file"
} else {
    set order_pins {}
    foreach line [split [read_text $pins_file] "\n"] {
        if {[regexp {^\s*(west|north|east|south)\s+\d+\s+(\S+)\s+(\S+)} $line -> - name direction]} {
            lappend order_pins $name $direction
        }
    }
    puts "pin order: [compare_ports "pin order" $order_pins] signal ports match the RTL"
}

# Scan chains: one for each scan_in and scan_out bit of the RTL
set scan_file [file join $folder ${top}_scan.txt]
if {![file exists $scan_file]} {
    miss "no scan chain description $scan_file"
} else {
    set chains 0
    foreach line [split [read_text $scan_file] "\n"] {
        if {![regexp {^\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)$} $line -> chain \
                  scan_in scan_out length]} continue
        foreach port [list $scan_in $scan_out] {
            if {![dict exists $rtl_ports $port]} {
                miss "scan chain $chain names $port, which the RTL lacks"
            }
        }
        set flops [regexp -all -line "^\\s+$chain\\s+\\d+\\s+\\S+$" [read_text $scan_file]]
        if {$flops != $length} {
            miss "scan chain $chain lists $flops flops, its length is $length"
        }
        incr chains
    }
    set expected [llength [lsearch -all [dict keys $rtl_ports] {scan_in\[*}]]
    if {$chains != $expected || !$chains} {
        miss "scan chain description gives $chains chains, the RTL has $expected scan inputs"
    } else {
        puts "scan chains: $chains, one for each scan input"
    }
}

# ============================================================================
# LEF abstract
# ============================================================================

set lef_file [file join $folder $top.lef]
if {![file exists $lef_file]} {
    miss "no LEF abstract $lef_file"
} else {
    set lef [read_text $lef_file]
    set first [string first "\nMACRO $top\n" $lef]
    set last  [string first "\nEND $top\n" $lef]
    if {$first < 0 || $last < $first} {
        miss "$lef_file has no MACRO $top"
        set macro ""
    } else {
        set macro [string range $lef $first $last]
    }

    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $macro -> width height]} {
        miss "$lef_file gives no SIZE"
    } elseif {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        miss [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" $width $height \
                  $die_width $die_height]
    } else {
        puts [format "LEF: size %.3f x %.3f um" $width $height]
    }

    # Pins line by line, since a pattern that pairs PIN with its END is slow
    set lef_pins {}
    set pin ""
    foreach line [split $macro "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set direction none
            set supply 0
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set supply 1
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {!$supply} {
                lappend lef_pins [string map {\\ ""} $pin] [string tolower $direction]
            }
            set pin ""
        }
    }
    puts "LEF: [compare_ports LEF $lef_pins] signal ports match the RTL"
}

# ============================================================================
# Liberty models
# ============================================================================

# Clock-to-output of a model: the largest first entry of the cell_rise and
# cell_fall tables of every clock-edge arc on an output
proc clock_to_output {text cell} {
    set worst ""
    set body [group_body $text "\\mcell\\s*\\(\\s*\"?$cell\"?\\s*\\)"]
    foreach pin [group_bodies $body {(?:^|[^_])pin\s*\(}] {
        if {![regexp {^\{[^\{]*direction\s*:\s*output} $pin]} continue
        foreach timing [group_bodies $pin {\mtiming\s*\(\s*\)}] {
            if {![regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $timing]} continue
            foreach table [group_bodies $timing {\mcell_(?:rise|fall)\s*\([^)]*\)}] {
                if {[regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $table -> first]
                    && ($worst eq "" || $first > $worst)} {
                    set worst $first
                }
            }
        }
    }
    return $worst
}

# First entry of the cell_rise table of a clock pin's clock tree arc
proc clock_tree_path {pin kind} {
    foreach timing [group_bodies $pin {\mtiming\s*\(\s*\)}] {
        if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;" $timing]} continue
        set table [group_body $timing {\mcell_rise\s*\([^)]*\)}]
        if {[regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $table -> first]} {
            return $first
        }
    }
    return ""
}

array set delay {}
foreach corner $corners {
    set lib_file [file join $folder ${top}_$corner.lib]
    if {![file exists $lib_file]} {
        miss "no Liberty model $lib_file"
        continue
    }
    set before [llength [get_libs -quiet *]]
    if {[catch {read_liberty $lib_file} message] || [llength [get_libs -quiet *]] == $before} {
        miss "sta does not read $lib_file: $message"
        continue
    }
    set library [get_name [lindex [get_libs -quiet *] end]]

    set cells [get_lib_cells -quiet $library/$top]
    if {![llength $cells]} {
        miss "$lib_file has no cell $top"
        continue
    }

    set lib_pins {}
    foreach pin [get_lib_pins $library/$top/*] {
        lappend lib_pins [get_name $pin] [get_property $pin direction]
    }
    set matched [compare_ports "$corner Liberty" $lib_pins]

    # Clock latency on every clock port
    set text [read_text $lib_file]
    set latencies {}
    foreach clock $clock_ports {
        set body [group_body $text "pin\\s*\\(\\s*\"?$clock\"?\\s*\\)"]
        if {![regexp {clock\s*:\s*true} $body]} {
            miss "$corner Liberty: $clock is not marked as a clock"
        }
        foreach kind {min max} {
            set value [clock_tree_path $body $kind]
            if {$value eq ""} {
                miss "$corner Liberty: $clock has no ${kind}_clock_tree_path"
                continue
            }
            lappend latencies "$clock $kind $value"
        }
    }

    set delay($corner) [clock_to_output $text $top]
    if {$delay($corner) eq ""} {
        miss "$corner Liberty: no clock-to-output arc"
    }
    puts "Liberty $corner: $matched signal ports match, clock-to-output $delay($corner)"
    puts "  latency [join $latencies {, }]"
}

# ============================================================================
# Corners kept apart
# ============================================================================

# Corners run from slowest to fastest, each clock-to-output below the last
set previous ""
foreach corner $corners {
    if {![info exists delay($corner)] || $delay($corner) eq ""} continue
    if {$previous ne "" && $delay($corner) >= $delay($previous)} {
        miss "clock-to-output $corner $delay($corner) is not below $previous $delay($previous)"
    }
    set previous $corner
}

# ============================================================================
# Mode constraints
# ============================================================================

# Each hand-off SDC must stand alone: read in an empty interpreter where every
# command is accepted, it may name no variable and read no other file
foreach mode {func shift} {
    set path [file join $folder ${top}_$mode.sdc]
    if {![file exists $path]} continue
    set reader [interp create -safe]
    foreach command {source read_sdc include} {
        $reader eval [list proc $command {args} "error \"reads another file with $command\""]
    }
    $reader eval {proc unknown {args} { return object }}
    if {[catch {$reader eval [read_text $path]} message]} {
        miss "$mode SDC does not stand alone: $message"
    }
    interp delete $reader
}

# The hand-off SDCs must time the routed block as the project's own SDCs do.
# Port budgets count from one reference register there, picked at the
# typical corner, and the project's SDC picks its own at each corner. A path
# may move by the gap between the two registers' clock arrivals (late for
# setup, early for hold), and by no more than 0.5 ps besides.
set sdc_tolerance 0.5

proc read_slacks {path} {
    set slacks [dict create]
    set reference {}
    foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
        if {[regexp {^reference (\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> pin late early]} {
            set reference [list $pin $late $early]
            continue
        }
        if {![regexp {^(max|min) (\S+)\t(-?[0-9.]+)$} $line -> side pin slack]} {
            error "unread line in $path: $line"
        }
        dict set slacks "$side $pin" $slack
    }
    if {![llength $reference]} {
        error "no reference register in $path"
    }
    return [list $slacks $reference]
}

foreach run $sdc_runs {
    set files {}
    foreach kind {source handoff} {
        lappend files [file join $sdc_folder ${run}_$kind.tsv]
    }
    lassign $files source_file handoff_file
    if {![file exists $source_file] || ![file exists $handoff_file]} {
        miss "$run: no endpoint slacks in $sdc_folder"
        continue
    }
    if {[catch {list [read_slacks $source_file] [read_slacks $handoff_file]} found]} {
        miss "$run: $found"
        continue
    }
    lassign $found source_read handoff_read
    lassign $source_read source source_reference
    lassign $handoff_read handoff handoff_reference
    set allowed [dict create \
        max [expr {abs([lindex $handoff_reference 1] - [lindex $source_reference 1]) + $sdc_tolerance}] \
        min [expr {abs([lindex $handoff_reference 2] - [lindex $source_reference 2]) + $sdc_tolerance}]]
    set moved 0
    set worst 0.0
    dict for {key slack} $source {
        if {![dict exists $handoff $key]} {
            miss "$run: $key is timed by the project's SDC only"
            continue
        }
        set gap [expr {abs([dict get $handoff $key] - $slack)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > [dict get $allowed [lindex $key 0]]} {
            incr moved
            if {$moved <= 10} {
                miss [format "%s: %s has %.3f ps under the hand-off SDC, %.3f ps under the project's" \
                          $run $key [dict get $handoff $key] $slack]
            }
        }
    }
    dict for {key slack} $handoff {
        if {![dict exists $source $key]} {
            miss "$run: $key is timed by the hand-off SDC only"
        }
    }
    if {$moved > 10} {
        miss "$run: [expr {$moved - 10}] more endpoints moved"
    }
    puts [format "SDC %s: %d endpoints, slack within %.3f ps of the project's SDC\
                  (allowed %.3f ps setup, %.3f ps hold; reference %s, project's %s)" \
              $run [dict size $source] $worst [dict get $allowed max] [dict get $allowed min] \
              [lindex $handoff_reference 0] [lindex $source_reference 0]]
}

if {$misses} {
    puts "check-handoff: $misses misses in $folder"
    exit 1
}
puts "check-handoff: views in $folder pass"
exit 0
