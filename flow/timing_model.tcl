# ============================================================================
# timing_model.tcl
# Liberty timing model of the routed block
# ============================================================================

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_ODB)

# The parasitics are read ahead of the constraints, whose port budgets
# measure the clock arrival as they are read
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set written $::env(MODEL_LIBERTY).written
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(TOP) $written

# ============================================================================
# Header
# ============================================================================

# The tool's version line gives way to the file's own header
set channel [open $written]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text "" text

set channel [open $::env(MODEL_LIBERTY) w]
puts $channel "/* [string repeat = 74]"
puts $channel "   [file tail $::env(MODEL_LIBERTY)]"
puts $channel "   $::env(MODEL_TITLE)"
puts $channel "   [string repeat = 74]"
puts $channel "   Written by make handoff from the routed layout, with scan_mode and"
puts $channel "   scan_en held at 0 and no input drive."
set line ""
foreach word $::env(MODEL_NOTE) {
    if {[string length "$line $word"] > 72} {
        puts $channel "   $line"
        set line ""
    }
    set line [string trim "$line $word"]
}
puts $channel "   $line"
puts $channel "*/"
puts -nonewline $channel $text
close $channel
file delete $written
