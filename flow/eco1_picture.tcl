# ============================================================================
# eco1_picture.tcl
# Layout picture of ECO 1 with its cells and nets
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The ECO's nets are those that it created, named eco1_*, and its cells the
# spares that left their tie nets. Only macros and those are drawn.
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ![string match spare_*_tie_lo [[$iterm getNet] getName]]} {
      lappend used [$inst getName]
      break
    }
  }
}

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name eco1_* -highlight 0
  foreach name $::used {
    select -type Inst -name $name -highlight 1
  }
  gui::fit
  save_image -resolution 0.08 $::env(PICTURE_FILE)
}

gui::show draw_picture false
