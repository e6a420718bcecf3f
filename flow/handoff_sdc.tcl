# ============================================================================
# handoff_sdc.tcl
# Mode constraints of the routed block, resolved by the timer
# ============================================================================

foreach lib $::env(HANDOFF_SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_SDC_ODB)

# The port budgets count from the mean aclk arrival at the registers, which
# the constraints measure as they are read. The tree is marked as built and
# the parasitics are read first, as the sign-off does.
read_spef $::env(HANDOFF_SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)

set written $::env(HANDOFF_SDC_FILE).written
write_sdc -no_timestamp -digits 6 $written

# ============================================================================
# Header
# ============================================================================

# The timer's own first lines name its version and the library files, which
# are left out, so that the file does not change with the tool's release.
set channel [open $written]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set name [file tail $::env(HANDOFF_SDC_FILE)]
set channel [open $::env(HANDOFF_SDC_FILE) w]
puts $channel "# [string repeat = 76]"
puts $channel "# $name"
puts $channel "# $::env(HANDOFF_SDC_TITLE)"
puts $channel "# [string repeat = 76]"
puts $channel "# Written by make handoff from the routed layout. Clocks are propagated,"
puts $channel "# and port budgets count from the register nearest the mean clock"
puts $channel "# arrival at the typical corner. The reason for each exception is given in"
puts $channel "# the block's own constraints of the same mode. Times in ps, loads in fF."
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    puts $channel $line
}
close $channel
file delete $written
