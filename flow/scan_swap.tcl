# ============================================================================
# scan_swap.tcl
# Replace functional flops by scan flops
# ============================================================================

# The stock scan replacement crashes on this kit, so the swap is done here.
# Every rising-edge DFFHQN becomes the SDFH of the same drive and flavour.
# Both have only an inverting output, so D, CLK and QN keep their nets. SE
# goes to scan_en, and SI is tied to the flop's own QN until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 941 "Port scan_en has no net."
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
        && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 942 "No scan flop matches $master_name."
  }

  set name   [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 943 "Replaced $swapped flops by scan flops."
foreach entry $kept {
  utl::warn FLW 944 "Sequential cell kept out of scan: $entry."
}
