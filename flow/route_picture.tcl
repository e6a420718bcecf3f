# ============================================================================
# route_picture.tcl
# Layout picture of the routed design
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Standard cells and the supply mesh would hide the signal wires, so only
# the macros, pins and routing layers are drawn.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.08 $::env(PICTURE_FILE)
}

gui::show draw_picture false
