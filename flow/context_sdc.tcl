# ============================================================================
# context_sdc.tcl
# Instance constraints for a chip top, from the hand-off SDC
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh context_sdc.tcl FUNC_SDC CONTEXT_SDC"
    exit 2
}
lassign $argv mode_file context_file

set channel [open $mode_file]
set text [read $channel]
close $channel

# One statement a line, with the timer's continuations joined
regsub -all {\\\n\s*} $text " " text
set statements [split $text "\n"]

proc fail {message} {
    puts stderr "context_sdc: $message"
    exit 1
}

proc find_value {pattern what} {
    foreach statement $::statements {
        if {[regexp $pattern $statement -> value]} {
            return $value
        }
    }
    fail "no $what in $::mode_file"
}

proc number {value} {
    if {$value == round($value)} {
        return [format %.0f $value]
    }
    format %.1f $value
}

# ============================================================================
# Figures of the mode constraints
# ============================================================================

set aclk_period [find_value {^create_clock -name aclk -period ([0-9.]+) } "aclk period"]
set divide      [find_value {^create_generated_clock -name tclk_div -source \[get_ports \{aclk\}\] -divide_by (\d+) } \
                     "tclk divider"]
set tclk_setup  [find_value {^set_clock_uncertainty -setup ([0-9.]+) tclk$} "tclk setup uncertainty"]
set tclk_hold   [find_value {^set_clock_uncertainty -hold ([0-9.]+) tclk$} "tclk hold uncertainty"]
set reset_bound [find_value {^set_max_delay -ignore_clock_latency -from \[get_ports \{rst_n\}\] ([0-9.]+)$} \
                     "rst_n bound"]
find_value {^(set_false_path -hold -from \[get_ports \{rst_n\}\])$} "rst_n hold exception"
foreach port {scan_mode scan_en} {
    find_value "^set_case_analysis (0) \\\[get_ports \\{$port\\}\\\]\$" "case analysis on $port"
}

# Port delays by clock, side and port
set delays [dict create]
foreach statement $statements {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (?:-add_delay )?\[get_ports \{([^\}]+)\}\]$} \
             $statement -> kind value clock side port]} {
        dict lappend delays "$kind $clock $side" [list $port $value]
    }
}

# Every port of a group must have one delay, the same for all
proc group_delay {kind clock side} {
    if {![dict exists $::delays "$kind $clock $side"]} {
        fail "no $side $kind delay against $clock"
    }
    set pairs [dict get $::delays "$kind $clock $side"]
    set values [lsort -unique -real [lmap pair $pairs { lindex $pair 1 }]]
    if {[llength $values] != 1} {
        fail "$side $kind delays against $clock differ: $values"
    }
    return [list [lsort -dictionary [lmap pair $pairs { lindex $pair 0 }]] [lindex $values 0]]
}

# Ports by bus, written as the block's bus patterns
proc patterns {ports} {
    set found {}
    foreach port $ports {
        regsub {\[\d+\]$} $port {[*]} pattern
        if {$pattern ni $found} {
            lappend found $pattern
        }
    }
    return $found
}

set lanes {}
foreach clock {rclk0 rclkc rclk1} {
    lassign [group_delay input $clock max] ports latest
    lassign [group_delay input $clock min] min_ports earliest
    if {$ports ne $min_ports} {
        fail "min and max input delays against $clock name other ports"
    }
    lappend lanes $clock [patterns $ports] $earliest $latest
}
lassign [group_delay output tclk max] tx_ports tx_setup
lassign [group_delay output tclk min] tx_min_ports tx_hold
if {$tx_ports ne $tx_min_ports} {
    fail "min and max output delays against tclk name other ports"
}
set tx_patterns [patterns $tx_ports]

# The TX hold multicycle runs from the launch flops to exactly these ports
set tx_multicycle 0
foreach statement $statements {
    if {![regexp {^set_multicycle_path -hold .* -to (.*) 1$} $statement -> targets]} continue
    set named [lsort -dictionary [regexp -all -inline {[^\{\} ]+(?=\}\])} $targets]]
    if {$named eq $tx_ports} {
        set tx_multicycle 1
    }
}
if {!$tx_multicycle} {
    fail "no hold multicycle to the TX ports"
}

# ============================================================================
# Context constraints
# ============================================================================

# Pins of the instance for a list of block ports, as a Tcl command
proc pins {ports} {
    set words [lmap port $ports { string map {[ \\[ ] \\]} "\$npa/$port" }]
    if {[llength $words] == 1} {
        return "\[get_pins [lindex $words 0]\]"
    }
    return "\[get_pins \[list [join $words]\]\]"
}

set rule "# [string repeat = 76]"
set out [open $context_file w]
puts $out [join [list $rule "# [file tail $context_file]" \
    "# kirtle_npa instance constraints for a chip top" $rule] "\n"]
puts $out "# Written by make handoff from the functional constraints of the routed
# block, for a top that reads its Liberty model. The top sets
# kirtle_npa_instance to the instance's name before reading this file, and
# kirtle_npa_clocks to its own names for aclk, rclk0, rclkc, rclk1 and tclk
# where they differ. Times in ps.

if {!\[info exists kirtle_npa_instance\]} {
    error \"set kirtle_npa_instance to the name of the kirtle_npa instance\"
}
set npa \$kirtle_npa_instance
set npa_clock \[dict create aclk aclk rclk0 rclk0 rclkc rclkc rclk1 rclk1 tclk tclk\]
if {\[info exists kirtle_npa_clocks\]} {
    set npa_clock \[dict merge \$npa_clock \$kirtle_npa_clocks\]
}

$rule
# Mode
$rule

# Functional operation holds scan_mode and scan_en at 0, as the model was
# written. scan_mode = 0 keeps every lane on its own RCLK.
set_case_analysis 0 \[get_pins \$npa/scan_mode\]
set_case_analysis 0 \[get_pins \$npa/scan_en\]

# The model's arcs carry the block's own early and late derates, so the
# top's derates are kept off the instance.
set_timing_derate -cell_delay -early 1.0 \[get_cells \$npa\]
set_timing_derate -cell_delay -late  1.0 \[get_cells \$npa\]

# rst_n is asynchronous to every clock and enters only the block's two-flop
# reset synchronizers. Its delay is bounded to one aclk period instead of
# being timed against a clock.
set_max_delay [number $reset_bound] -ignore_clock_latency -through \[get_pins \$npa/rst_n\]
set_false_path -hold -through \[get_pins \$npa/rst_n\]

$rule
# TX clock
$rule

# tclk is aclk divided by $divide inside the block. The model's arc from aclk to
# tclk holds the divider flop and the pin buffer, so the generated clock
# takes its latency from the top's aclk. The master is named, because the
# timer's search does not end where two clocks reach the aclk pin.
create_generated_clock -name \[dict get \$npa_clock tclk\] -divide_by $divide \\
    -source \[get_pins \$npa/aclk\] -master_clock \[get_clocks \[dict get \$npa_clock aclk\]\] \\
    \[get_pins \$npa/tclk\]
set_clock_uncertainty -setup [number $tclk_setup] \[get_clocks \[dict get \$npa_clock tclk\]\]
set_clock_uncertainty -hold  [number $tclk_hold] \[get_clocks \[dict get \$npa_clock tclk\]\]
set_propagated_clock \[get_clocks \[dict get \$npa_clock tclk\]\]

$rule
# RX windows (west edge)
$rule

# The equalizer's data must change [number [lindex $lanes 2]] ps to [number [lindex $lanes 3]] ps after the RCLK edge
# of their lane at the block pins. Each window is an output delay on the
# block's input pins against the lane's RCLK pin, so that the top's paths
# from the equalizer end there, with setup at the next RCLK edge and hold at
# the one before, as for data launched half a period ahead. Note that the
# timer then leaves out the model's own checks at those pins, which the
# window covers."
foreach {clock ports earliest latest} $lanes {
    puts $out "set npa_${clock}_pins [pins $ports]"
}
foreach {clock ports earliest latest} $lanes {
    puts $out "set_output_delay -clock \[get_clocks \[dict get \$npa_clock $clock\]\] \\
    -reference_pin \[get_pins \$npa/$clock\] -max [number [expr {$aclk_period - $latest}]] \$npa_${clock}_pins
set_output_delay -clock \[get_clocks \[dict get \$npa_clock $clock\]\] \\
    -reference_pin \[get_pins \$npa/$clock\] -min [number [expr {-$earliest}]] \$npa_${clock}_pins"
}
puts $out "
$rule
# TX window (east edge)
$rule

# The detector needs [number $tx_setup] ps setup and [number [expr {-$tx_hold}]] ps hold at the block pins, against
# tclk at its pin.
set npa_tx_pins [pins $tx_patterns]
set_output_delay -clock \[get_clocks \[dict get \$npa_clock tclk\]\] \\
    -reference_pin \[get_pins \$npa/tclk\] -max [number $tx_setup] \$npa_tx_pins
set_output_delay -clock \[get_clocks \[dict get \$npa_clock tclk\]\] \\
    -reference_pin \[get_pins \$npa/tclk\] -min [number $tx_hold] \$npa_tx_pins

# The TX launch flops load only on the aclk edge on which tclk falls. The
# timer also launches them on the edge on which tclk rises and checks hold
# against that same tclk edge, so the hold check is moved one aclk cycle
# back, to the tclk edge before the real launch. The model carries no path
# exceptions, so the top applies this one through the TX pins, to the
# window and to the detector alike.
set_multicycle_path -hold 1 -start -through \$npa_tx_pins"
close $out
