# ============================================================================
# pdn.tcl
# Power grid of kirtle_npa, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block's supply pins are the M9 straps. M5 to M7 also carry signals, so
# their straps stay narrow, and M8 and M9 carry the current across the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.5
# A layout in another outline may set the mesh pitch and offset of M8 (in y)
# and M9 (in x) to fit its core. The release's mesh is the default.
lassign [expr {[info exists ::env(PDN_MESH_PITCH)] ? $::env(PDN_MESH_PITCH) : {21.6 21.6}}] \
  m8_pitch m9_pitch
lassign [expr {[info exists ::env(PDN_MESH_OFFSET)] ? $::env(PDN_MESH_OFFSET) : {3.0 3.0}}] \
  m8_offset m9_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $m8_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary

# The stock via arrays above M6 break the kit's cut spacing (V6 0.045 um,
# V7 0.046 um, V8 0.057 um), so each of those connections sets its own pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macros' supply pins are horizontal M4 stripes. A register file draws
# about 11 mA, and the core's straps leave it only one or two M5 straps and
# less than one M7 strap, which held most of the drop. Over every macro the
# macro grid replaces the core's M5 to M7 with wider and denser straps.
#
# Its halo is narrower in y than the rows' halo, so that the core's M5 straps
# still reach the rails in the row next to a macro.
set macro_cells [expr {[info exists ::env(PDN_MACRO_CELLS)] ? $::env(PDN_MACRO_CELLS)
                                                          : {fakeregfile_64x64 fakeram7_128x64}}]
define_pdn_grid -name macros -macro -cells $macro_cells \
  -voltage_domains CORE -halo {1.08 0.54 1.08 0.54} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
