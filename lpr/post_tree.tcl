# ============================================================================
# post_tree.tcl
# Macro leaves, lane trees, chain restitching and macro pin buffers once
# every leaf stands
# ============================================================================

# The hook runs inside the tree stage's procedure, ahead of timing repair.
# The macro leaves and lane inputs are the compact outline's (release 1.4),
# and the chains are stitched again by clock net as in release 1.3. The
# macro pin buffers come last, from the slacks that the moved leaves give.
set compact_dir $::env(COMPACT_TREE_DIR)
if {[info exists ::env(MACRO_LEAVES_UP)] && $::env(MACRO_LEAVES_UP) ne ""} {
  source $compact_dir/macro_leaves.tcl
}
source $compact_dir/lane_trees.tcl
source $::env(RESTITCH_TCL)
if {[info exists ::env(MACRO_PIN_BUFFERS_MAX)] && $::env(MACRO_PIN_BUFFERS_MAX) > 0} {
  source [file dirname [info script]]/macro_pin_buffers.tcl
}
