# ============================================================================
# congestion_picture.tcl
# Global route congestion map of the clock tree stage
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# The layers and capacities are the global route stage's own.
source $::env(CONGESTION_GRT_TCL)
global_route -congestion_iterations 30

proc draw_congestion {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.08 $::env(CONGESTION_FILE)
}

gui::show draw_congestion false
