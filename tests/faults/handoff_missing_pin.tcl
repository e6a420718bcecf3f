# ============================================================================
# handoff_missing_pin.tcl
# Deliberate test bug: a model without its rxc_pkt pin
# ============================================================================

# The pin group of rxc_pkt is cut out of the fast model. The view check must
# find the port missing.
set folder [expr {$argc ? [lindex $argv 0] : "build/handoff"}]
set path [file join $folder kirtle_npa_fast.lib]

set channel [open $path]
set text [read $channel]
close $channel

set start [string first {pin("rxc_pkt")} $text]
if {$start < 0} {
    error "$path has no rxc_pkt pin"
}
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set text [string replace $text $start $at]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "$path: pin rxc_pkt removed"
