# ============================================================================
# final_report.tcl
# Supply mesh resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the mesh there (PSM-0021). The values are those of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A layout may recover power on its routed cells here, before the final
# database and views are written (POWER_RECOVERY_TCL).
if {[info exists ::env(POWER_RECOVERY_TCL)] && $::env(POWER_RECOVERY_TCL) ne ""} {
  source $::env(POWER_RECOVERY_TCL)
}
