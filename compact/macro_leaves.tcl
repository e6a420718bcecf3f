# ============================================================================
# macro_leaves.tcl
# Macro clock leaves hung one level up the ACLK tree
# ============================================================================

# The macros need about 50 ps of hold at every input, and their leaves
# arrive about 20 ps after the flops that launch into them, so hold repair
# buffers most inputs. Each macro leaf moves from its parent net to the net
# that drives the parent's buffer, one buffer stage earlier. That buffer
# stands among the leaves that the parent was chosen for, so the moved leaf
# keeps a short wire. Only the macros named in MACRO_LEAVES_UP move, by
# master or by instance pattern. Net and arrival helpers are those of the
# tree stage's own script.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set moved 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_*_aclk [$buffer getName]]} {
    continue
  }
  set macro [[lindex [lsearch -all -inline -not [[[$buffer findITerm Y] getNet] getITerms] \
                        [$buffer findITerm Y]] 0] getInst]
  set wanted 0
  foreach pattern [split $::env(MACRO_LEAVES_UP) ,] {
    if {[string match $pattern [[$macro getMaster] getName]]
        || [string match $pattern [string map {\\ {}} [$macro getName]]]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set input  [$buffer findITerm A]
  set parent [$input getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver eq "NULL" || ![is_tree_buffer [$parent_driver getInst]]} {
    utl::warn FLW 985 "[$buffer getName]: [$parent getName] has no tree buffer ahead of it, left there."
    continue
  }
  set grandparent [[[$parent_driver getInst] findITerm A] getNet]

  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $grandparent
  $buffer setDoNotTouch 1
  incr moved

  lassign [[$parent_driver getInst] getLocation] from_x from_y
  lassign [$buffer getLocation] x y
  utl::report [format "%s from %s to %s, %.1f um from %s" [$buffer getName] [$parent getName] \
                 [$grandparent getName] [expr {(abs($from_x - $x) + abs($from_y - $y)) / double($dbu)}] \
                 [[$parent_driver getInst] getName]]
}
utl::report "Macro leaves moved one level up the tree: $moved"

estimate_parasitics -placement
