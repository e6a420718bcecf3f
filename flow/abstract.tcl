# ============================================================================
# abstract.tcl
# LEF abstract of the routed block
# ============================================================================

read_db $::env(ABSTRACT_ODB)

set written $::env(ABSTRACT_LEF).written
write_abstract_lef -bloat_occupied_layers $written

# ============================================================================
# Header
# ============================================================================

# The tool's version line gives way to the file's own header
set channel [open $written]
set text [read $channel]
close $channel
regsub {^#[^\n]*\n} $text "" text

set channel [open $::env(ABSTRACT_LEF) w]
puts $channel "# [string repeat = 76]"
puts $channel "# [file tail $::env(ABSTRACT_LEF)]"
puts $channel "# LEF abstract of the routed block"
puts $channel "# [string repeat = 76]"
puts $channel "# Written by make handoff from the routed layout. Every layer in use is"
puts $channel "# blocked over the whole block."
puts -nonewline $channel $text
close $channel
file delete $written
