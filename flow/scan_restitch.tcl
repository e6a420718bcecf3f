# ============================================================================
# scan_restitch.tcl
# Restitch each scan chain by clock leaf after the tree
# ============================================================================

# The step runs inside the tree stage's own script and shares its scope, so
# its names keep clear of those that the script uses after it.
#
# Each chain keeps the flops that the first stitching gave it, so the chains
# stay within one flop of each other. Within a chain the flops that share a
# clock net (a leaf of the tree or a gate copy) follow each other, so that a
# link crosses between two leaves only once for each net and the hold repair
# of the scan paths has little skew to make up.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as first stitched
# ----------------------------------------------------------------------------
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# The chain file of the first stitching is kept beside the new one, for the
# checks of the placed layout. A file that this step wrote already is the
# restitched one of an earlier run of the stage, and leaves the copy alone.
set placed_file [file rootname $::env(SCAN_CHAINS_FILE)]_placed.txt
set channel [open $::env(SCAN_CHAINS_FILE)]
set restitched [regexp -line {^# Restitched by clock net} [read $channel]]
close $channel
if {!$restitched} {
  file copy -force $::env(SCAN_CHAINS_FILE) $placed_file
}

set chains {}
set channel [open $placed_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> chain scan_in scan_out length]} {
    lappend chains [list $chain $scan_in $scan_out $length]
    set members($chain) {}
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)\s*$} $line -> position name] || ![info exists chain]} {
    utl::error FLW 961 "Unread line in $::env(SCAN_CHAINS_FILE): $line"
  }
  if {![dict exists $flops_by_name $name]} {
    utl::error FLW 962 "Chain $chain names $name, which is no scan flop."
  }
  lappend members($chain) [dict get $flops_by_name $name]
}
close $channel

foreach entry $chains {
  lassign $entry chain scan_in scan_out length
  if {[llength $members($chain)] != $length} {
    utl::error FLW 963 "Chain $chain lists [llength $members($chain)] flops for $length."
  }
}

# ----------------------------------------------------------------------------
# Order by clock net
# ----------------------------------------------------------------------------
# A chain runs south through the west half of its stripe and back north
# through the east half. Its clock nets follow that path by their centre,
# and each net's flops go by row and then along it. The order depends only
# on the chain's flops and their places, so a rerun of the stage gives the
# same chains. Each clock domain stays together, with the RCLK lanes first
# and ACLK last, and the chain still ends on an ACLK flop that is no
# synchronizer's first stage.
set domains {rx_lane_0 rx_lane_c rx_lane_1}

proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc flop_domain {inst domains} {
  set group [$inst getGroup]
  set domain [lsearch -exact $domains [expr {$group eq "NULL" ? "" : [$group getName]}]]
  return [expr {$domain < 0 ? [llength $domains] : $domain}]
}

# The TCLK divider and the TX launch flops drive the TX pins. A chain leaves
# their leaf through the divider, whose scan links get buffers of their own
# after this step, so that no launch flop drives a long scan wire beside its
# pin and none ends a chain, whose wire runs to the north edge.
set ::tx_flops [dict create]
set ::divider_name ""
foreach cell [get_fanin -to [get_ports tclk] -flat -startpoints_only -only_cells] {
  set ::divider_name [[sta::sta_to_db_inst $cell] getName]
  dict set ::tx_flops $::divider_name 1
}
foreach cell [get_fanin -to [get_ports {tx_data[*] tx_valid tx_resp}] -flat \
                -startpoints_only -only_cells] {
  dict set ::tx_flops [[sta::sta_to_db_inst $cell] getName] 1
}
if {$::divider_name eq "" || [dict size $::tx_flops] != 19} {
  utl::error FLW 967 "Expected the divider and 18 TX launch flops, found [dict size $::tx_flops] flops."
}

proc may_end_chain {inst domains} {
  if {[regexp {(sync_stage1|reset_stage1)} [$inst getName]] || [dict exists $::tx_flops [$inst getName]]} {
    return 0
  }
  return [expr {[flop_domain $inst $domains] == [llength $domains]}]
}

set crossings_before 0
set crossings_after 0
foreach entry $chains {
  set chain [lindex $entry 0]
  set previous ""
  set xs {}
  foreach inst $members($chain) {
    set net [clock_net $inst]
    if {$previous ne "" && $net ne $previous} {
      incr crossings_before
    }
    set previous $net
    lappend xs [lindex [$inst getLocation] 0]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]

  array unset net_flops
  array unset net_place
  foreach inst $members($chain) {
    set key [list [flop_domain $inst $domains] [clock_net $inst]]
    lappend net_flops($key) $inst
  }
  set keyed {}
  foreach key [array names net_flops] {
    set x 0.0
    set y 0.0
    foreach inst $net_flops($key) {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $net_flops($key)]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set half [expr {$x < $middle ? 0 : 1}]
    set along [expr {$half == 0 ? -$y : $y}]
    lappend keyed [list [lindex $key 0] $half $along [lindex $key 1] $key]
  }
  set keyed [lsort -ascii -index 3 $keyed]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set order {}
  foreach entry_key $keyed {
    set placed {}
    foreach inst $net_flops([lindex $entry_key 4]) {
      lassign [$inst getLocation] inst_x inst_y
      lappend placed [list $inst_y $inst_x [string map {\\ {}} [$inst getName]] $inst]
    }
    set placed [lsort -ascii -index 2 $placed]
    set placed [lsort -integer -index 1 $placed]
    set placed [lsort -integer -index 0 $placed]
    set divider_flop ""
    foreach item $placed {
      if {[lindex $item 2] eq [string map {\\ {}} $::divider_name]} {
        set divider_flop [lindex $item 3]
      } else {
        lappend order [lindex $item 3]
      }
    }
    if {$divider_flop ne ""} {
      lappend order $divider_flop
    }
  }

  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && ![may_end_chain [lindex $order $swap] $domains]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 964 "Chain $chain has no ACLK flop to end on."
  }
  if {$swap != $last} {
    set tail [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $tail
  }
  set ordered($chain) $order
  incr crossings_after [expr {[llength $keyed] - 1}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set old_nets {}
foreach entry $chains {
  lassign $entry chain scan_in_name scan_out_name length
  set source [[$block findBTerm $scan_in_name] getNet]
  foreach inst $ordered($chain) {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # The buffer that drives scan_out, the port buffer of the placement's
  # repair by now, takes the new last flop. The port buffer stays where
  # it is, beside its pin.
  set port_driver NULL
  foreach iterm [[[$block findBTerm $scan_out_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "NULL" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    utl::error FLW 965 "Chain $chain: $scan_out_name is not driven by a buffer."
  }
  set input [$port_driver findITerm A]
  lappend old_nets [$input getNet]
  $input disconnect
  $input connect $source
}

# Placement repair buffered some links. A buffer or inverter that now drives
# nothing is removed, and so is its own driver once that drives nothing.
proc net_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed 0
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || ![net_unloaded $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
      || [string match clkbuf* [$driver getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend pending $input
}

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME) in shift order, from scan_in to scan_out."
puts $chain_file "# Every flop inverts: the bit at scan_in appears at the QN of the flop at"
puts $chain_file "# position k (from 1) inverted k times, and at scan_out inverted length times."
puts $chain_file "# Restitched by clock net after the clock tree."
puts $chain_file "# chain <index> <scan_in> <scan_out> <length>"
puts $chain_file "# <position> <instance, as named in the netlist>"
foreach entry $chains {
  lassign $entry chain scan_in_name scan_out_name length
  puts $chain_file "chain $chain $scan_in_name $scan_out_name $length"
  set position 0
  foreach inst $ordered($chain) {
    puts $chain_file "[incr position] [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file

utl::info FLW 966 "Restitched [llength $chains] chains by clock net: $crossings_before links between clock nets before, $crossings_after after, $removed unloaded link buffers removed."
