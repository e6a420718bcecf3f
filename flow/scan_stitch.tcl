# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location
# ============================================================================

# SDFH has only an inverting output, so every stage of a chain inverts. The
# chain file lists the flops in shift order for the shift simulation.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The pins are fixed, so the stock step placed nothing. A quick placement
# without timing gives the flops the locations that order the chains.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The RX lane fences hold exactly the flops of the three RCLK domains, so a
# flop's fence names its clock domain in the functional mode. Every other
# flop is on ACLK, which takes the last index.
set domains {rx_lane_0 rx_lane_c rx_lane_1}
set aclk    [llength $domains]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set group  [$inst getGroup]
    set domain [lsearch -exact $domains [expr {$group eq "NULL" ? "" : [$group getName]}]]
    if {$domain < 0} {
      set domain $aclk
    }
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 951 "Only $flop_count scan flops for $chain_count chains."
}

# The last flop of a chain drives scan_out, which is timed on ACLK. It must
# be an ACLK flop and never a synchronizer's first stage, which may still
# sit inside a chain.
proc chain_end {flop aclk} {
  lassign $flop inst x y domain
  return [expr {$domain == $aclk && ![regexp {(sync_stage1|reset_stage1)} [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------
set chain_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 952 "Chain $chain has no scan_in or scan_out port."
  }
  lassign [$scan_in getFirstPinLocation] pin_x pin_y
  lappend chain_ports [list $chain $scan_in $scan_out $pin_x]
}
set chain_ports [lsort -integer -index 3 $chain_ports]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Chain i takes the i-th of eight stripes of the core, each with the same
# number of flops within one. It runs south through the west half of its
# stripe and back north through the east half, so both ends lie below its
# pins. Within a half stripe the flops go in bands of eight rows,
# alternating in x.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set flops [lsort -real -index 1 $flops]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # A link between two clock domains is a crossing in the functional mode
  # and gets no hold repair there, so each domain's flops are kept together
  # in their chain. The sort is stable and puts the ACLK flops last, so the
  # location order holds within each domain.
  set half  [expr {$length / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]
  set order [lsort -integer -index 3 $order]

  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && ![chain_end [lindex $order $swap] $aclk]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 953 "Chain $index has no ACLK flop to end on."
  }
  if {$swap != $last} {
    set tail [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $tail
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set chain_file    [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME) in shift order, from scan_in to scan_out."
puts $chain_file "# Every flop inverts: the bit at scan_in appears at the QN of the flop at"
puts $chain_file "# position k (from 1) inverted k times, and at scan_out inverted length times."
puts $chain_file "# chain <index> <scan_in> <scan_out> <length>"
puts $chain_file "# <position> <instance, as named in the netlist>"

foreach port $chain_ports order $chains {
  lassign $port chain scan_in scan_out pin_x

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }

  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $source
    set source [[[lindex $flop 0] findITerm QN] getNet]
  }

  # The tie that held scan_out low is removed, and a buffer drives the port
  # from the chain's last flop.
  set output [$scan_out getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  lassign [[lindex $order end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $chain [$scan_in getName] [$scan_out getName] [llength $order]"
  set position 0
  foreach flop $order {
    puts $chain_file "[incr position] [string map {\\ {}} [[lindex $flop 0] getName]]"
  }
}
close $chain_file

global_connect

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
utl::info FLW 954 "Stitched $flop_count scan flops into $chain_count chains of [join $lengths {, }]."
