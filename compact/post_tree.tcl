# ============================================================================
# post_tree.tcl
# Macro leaves, lane trees and chain restitching once every leaf stands
# ============================================================================

# The hook runs inside the tree stage's procedure, ahead of timing repair.
set compact_dir [file dirname [info script]]
if {[info exists ::env(MACRO_LEAVES_UP)] && $::env(MACRO_LEAVES_UP) ne ""} {
  source $compact_dir/macro_leaves.tcl
}
source $compact_dir/lane_trees.tcl
source $::env(RESTITCH_TCL)
