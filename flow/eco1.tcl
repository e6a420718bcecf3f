# ============================================================================
# eco1.tcl
# ECO 1: hold of the target adaptation, from spare cells
# ============================================================================

# The released database is changed in metal only. Spare cells of release
# 1.0 take the new logic, the nets come from the net finder's list, and only
# the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_NETS)

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Names with brackets are stored escaped in the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO 1: instance $name is not in the database."
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 952 "ECO 1: net $name is not in the database."
  }
  return $net
}

proc find_iterm {spec} {
  lassign $spec inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "ECO 1: pin $pin of $inst_name not found."
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  utl::error FLW 954 "ECO 1: net [$net getName] has no driver."
}

proc um {point} {
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] \
            [expr {[lindex $point 1] / double($::dbu)}]]
}

# The port that drives a clock net through buffers and inverters alone, or
# nothing where a gate or a mux comes between.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
set step_write   [find_net $eco_step_write]
set step_write_n [find_net $eco_step_write_n]
set select_n     [find_net $eco_step_select_n]
set read_bit4_n  [find_net $eco_read_bit4_n]
set read_bit4    [find_net $eco_read_bit4]
set close_n      [find_net $eco_close_n]
set close        [find_net $eco_close]
set data4        [find_net [lindex $eco_data4 0]]

set update_pins {}
foreach spec $eco_update_loads {
  set iterm [find_iterm $spec]
  if {[$iterm getNet] ne $close} {
    utl::error FLW 955 "ECO 1: $spec is not on the close net [$close getName]."
  }
  lappend update_pins $iterm
}

set read_pins {}
foreach spec $eco_read_loads {
  set iterm [find_iterm $spec]
  if {[$iterm getNet] ne $read_bit4} {
    utl::error FLW 956 "ECO 1: $spec is not on the read data net [$read_bit4 getName]."
  }
  lappend read_pins $iterm
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is still on its group's tie net.
array unset spare_pool
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group] || [string match *_tie $name]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || \
        [[$iterm getNet] getName] ne "${group}_tie_lo")} {
      set free 0
    }
  }
  if {$free} {
    lappend spare_pool([[$inst getMaster] getName]) $inst
  }
}

# The free spare of a master nearest to the points that its new nets join
proc take_spare {role master points} {
  if {![info exists ::spare_pool($master)] || [llength $::spare_pool($master)] == 0} {
    utl::error FLW 957 "ECO 1: no free $master for $role."
  }
  set target [mean_point $points]
  set best ""
  foreach inst $::spare_pool($master) {
    set gap [distance [centre $inst] $target]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  set index [lsearch -exact $::spare_pool($master) $best]
  set ::spare_pool($master) [lreplace $::spare_pool($master) $index $index]
  set ::spare_role($role) $best
  lappend ::spares_used $best
  return $best
}

set spares_used {}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Cells whose nets already exist come first, then those placed between them.
set update_points {}
foreach iterm $update_pins {
  lappend update_points [centre [$iterm getInst]]
}
set read_points {}
foreach iterm $read_pins {
  lappend read_points [centre [$iterm getInst]]
}

# The update gate drives one buffer for each half of the tap row, since a
# NOR2x1 alone over all the loads broke the slew limit at the slow corner.
proc by_x {a b} {
  return [expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}]
}
set sorted_pins [lsort -command by_x $update_pins]
set half [expr {[llength $sorted_pins] / 2}]
set update_halves [list [lrange $sorted_pins 0 [expr {$half - 1}]] [lrange $sorted_pins $half end]]
set close_buffers {}
foreach index {0 1} {
  set points {}
  foreach iterm [lindex $update_halves $index] {
    lappend points [centre [$iterm getInst]]
  }
  lappend close_buffers [take_spare close_buffer_$index BUFx2_ASAP7_75t_R $points]
}
set gate_close [take_spare close_gate NOR2x1_ASAP7_75t_R [list [driver_point $close_n] \
  [centre [lindex $close_buffers 0]] [centre [lindex $close_buffers 1]]]]
set gate_read [take_spare read_back OAI21x1_ASAP7_75t_R \
  [concat [list [driver_point $select_n] [driver_point $read_bit4_n]] $read_points]]
set gate_mux [take_spare load_mux AOI22x1_ASAP7_75t_R \
  [list [driver_point $step_write] [driver_point $step_write_n] [driver_point $data4]]]
set hold_flop [take_spare hold_flop SDFHx1_ASAP7_75t_L \
  [list [centre $gate_mux] [centre $gate_close] [centre $gate_read]]]

# The reset comes from the branch of the reset tree nearest to the flop.
set reset ""
foreach name $eco_reset {
  set net [find_net $name]
  set gap [distance [driver_point $net] [centre $hold_flop]]
  if {$reset eq "" || $gap < $reset_gap} {
    set reset $net
    set reset_gap $gap
  }
}
set gate_reset [take_spare reset_gate NOR2x1_ASAP7_75t_R \
  [list [centre $gate_mux] [centre $hold_flop] [driver_point $reset]]]
set hold_inverter [take_spare hold_inverter INVx1_ASAP7_75t_R \
  [list [centre $hold_flop] [centre $gate_mux] [centre $gate_close]]]

# ----------------------------------------------------------------------------
# Clock, scan enable and scan link
# ----------------------------------------------------------------------------
# The clock is the nearest leaf of the free ACLK tree: a leaf behind the
# solver's or TX framer's gate would miss writes.
set flop_point [centre $hold_flop]
set leaf ""
set scan_enable ""
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares_used $inst] >= 0 || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set enable_pin [$inst findITerm SE]
  if {$clock_pin eq "NULL" || $enable_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set gap [distance [centre $inst] $flop_point]
  if {[clock_port [$clock_pin getNet]] eq "aclk" && ($leaf eq "" || $gap < $leaf_gap)} {
    set leaf [$clock_pin getNet]
    set leaf_gap $gap
  }
  if {[$enable_pin getNet] ne "NULL" && ($scan_enable eq "" || $gap < $enable_gap)} {
    set scan_enable [$enable_pin getNet]
    set enable_gap $gap
  }
}
if {$leaf eq "" || $scan_enable eq ""} {
  utl::error FLW 958 "ECO 1: no free ACLK leaf or scan enable near the hold flop."
}

# The flop goes between the two neighbouring flops of a short chain that lie
# nearest to it, so that every chain ends within one flop of the others.
set link ""
foreach chain [lsort -integer [array names eco_chain]] {
  set flops $eco_chain($chain)
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set before [find_inst [lindex $flops [expr {$position - 1}]]]
    set after  [find_inst [lindex $flops $position]]
    set gap [expr {[distance [centre $before] $flop_point] + [distance [centre $after] $flop_point]}]
    if {$link eq "" || $gap < $link_gap} {
      set link [list $chain $position $before $after]
      set link_gap $gap
    }
  }
}
lassign $link chain position chain_before chain_after
set scan_in_net [[$chain_after findITerm SI] getNet]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Each spare leaves its tie net, whose do-not-touch mark is lifted for the
# change and set again afterwards.
set tie_nets {}
foreach inst $spares_used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      if {[lsearch -exact $tie_nets $tie] < 0} {
        lappend tie_nets $tie
        $tie setDoNotTouch 0
      }
      $iterm disconnect
    }
  }
}

set touched [concat $tie_nets [list $step_write $step_write_n $data4 $reset $close_n $close \
  $select_n $read_bit4_n $leaf $scan_enable $scan_in_net]]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set hold_n      [new_net eco1_step_hold_n]
set hold        [new_net eco1_step_hold]
set hold_next   [new_net eco1_step_hold_next]
set mux_n       [new_net eco1_step_hold_mux_n]
set close_held  [new_net eco1_close_update]
set close_halves [list [new_net eco1_close_update_0] [new_net eco1_close_update_1]]
set read_held   [new_net eco1_read_bit4]

# Hold flop: load, reset through the data input, scan link
join_pin $hold_flop D   $hold_next
join_pin $hold_flop CLK $leaf
join_pin $hold_flop SE  $scan_enable
join_pin $hold_flop SI  $scan_in_net
join_pin $hold_flop QN  $hold_n
join_pin $chain_after SI $hold_n

join_pin $hold_inverter A $hold_n
join_pin $hold_inverter Y $hold

join_pin $gate_mux A1 $step_write
join_pin $gate_mux A2 $data4
join_pin $gate_mux B1 $step_write_n
join_pin $gate_mux B2 $hold
join_pin $gate_mux Y  $mux_n

join_pin $gate_reset A $mux_n
join_pin $gate_reset B $reset
join_pin $gate_reset Y $hold_next

# Update gate: the taps' close loads move to the held close
join_pin $gate_close A $close_n
join_pin $gate_close B $hold
join_pin $gate_close Y $close_held
foreach index {0 1} {
  set buffer [lindex $close_buffers $index]
  join_pin $buffer A $close_held
  join_pin $buffer Y [lindex $close_halves $index]
  foreach iterm [lindex $update_halves $index] {
    $iterm disconnect
    $iterm connect [lindex $close_halves $index]
  }
}

# Read-back: the queue's bit 4 loads move to the OAI21, and the inverter
# that drove them is left with its input only.
join_pin $gate_read A1 $hold_n
join_pin $gate_read A2 $select_n
join_pin $gate_read B  $read_bit4_n
join_pin $gate_read Y  $read_held
foreach iterm $read_pins {
  $iterm disconnect
  $iterm connect $read_held
}
foreach iterm [$read_bit4 getITerms] {
  set old_driver [$iterm getInst]
  $iterm disconnect
}
odb::dbNet_destroy $read_bit4

foreach inst $spares_used {
  $inst setDoNotTouch 1
}
foreach tie $tie_nets {
  $tie setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report of the change
# ----------------------------------------------------------------------------
puts "ECO 1 cells"
foreach role {hold_flop load_mux reset_gate hold_inverter close_gate close_buffer_0 close_buffer_1 read_back} {
  set inst $spare_role($role)
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts [format "  %-14s %-20s %-22s %-10s %-16s %s" $role [$inst getName] \
          [[$inst getMaster] getName] $group [um [centre $inst]] [join $nets " "]]
}
puts "ECO 1 clock leaf [$leaf getName], scan enable [$scan_enable getName]"
puts "ECO 1 scan chain $chain: between position $position ([$chain_before getName]) and\
      [expr {$position + 1}] ([$chain_after getName])"
puts "ECO 1 unloaded inverter [$old_driver getName] (was the driver of $eco_read_bit4)"

# ----------------------------------------------------------------------------
# Scan chain list
# ----------------------------------------------------------------------------
# The released list with the hold flop in its chain, positions renumbered
set source [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set output [open $::env(ECO_CHAINS_OUT) w]
set current -1
foreach line $lines {
  set fields [regexp -inline -all {\S+} $line]
  if {[string match "#*" $line] || [llength $fields] == 0} {
    puts $output $line
  } elseif {[lindex $fields 0] eq "chain"} {
    set current [lindex $fields 1]
    if {$current == $chain} {
      lset fields 4 [expr {[lindex $fields 4] + 1}]
    }
    puts $output [join $fields " "]
  } elseif {$current == $chain} {
    set index [lindex $fields 0]
    if {$index == $position + 1} {
      puts $output "$index [$hold_flop getName]"
    }
    if {$index > $position} {
      incr index
    }
    puts $output "$index [lindex $fields 1]"
  } else {
    puts $output $line
  }
}
close $output

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. The router then routes
# those and leaves the rest as they are, unless a repair moves a neighbour.
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO 1 nets to route: $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 959 "ECO 1 left unrouted nets."
}

write_db $::env(ECO_OUT_DB)
