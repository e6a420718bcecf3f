# ============================================================================
# macro_hold.tcl
# Hold slack of every macro input at the fast corner
# ============================================================================

# Times are in ps, from the routed DEF and its extracted parasitics, with the
# clocks propagated. Each line gives a macro input pin and its hold slack.

foreach name {HOLD_DEF HOLD_SPEF} {
  if {![file readable $::env($name)]} {
    puts "macro_hold: cannot read $::env($name)"
    exit 1
  }
}

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

# Standard cells before the macros, whose Liberty would set other units
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  read_sdc $sdc
}
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Macro inputs
# ----------------------------------------------------------------------------
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $name] is_register_clock]} {
      continue
    }
    set slack [get_property [get_pins $name] slack_min]
    if {![string is double -strict $slack]} {
      puts "macro_hold: no hold slack at $name"
      exit 1
    }
    puts [format "macro_pin %s %.2f" [string map {\\ {}} $name] $slack]
    incr pins
  }
}
if {$pins == 0} {
  puts "macro_hold: no macro inputs in $::env(HOLD_DEF)"
  exit 1
}
puts "macro_hold: $pins macro inputs"
