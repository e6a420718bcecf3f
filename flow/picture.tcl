# ============================================================================
# picture.tcl
# Layout picture of the placed design
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Power straps would hide the cells, so only the macros, cells, pins and
# fences are drawn. The display settings need the viewer, which runs the
# drawing and closes again.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::fit
  save_image -resolution 0.08 $::env(PICTURE_FILE)
}

gui::show draw_picture false
