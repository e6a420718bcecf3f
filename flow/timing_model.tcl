# ============================================================================
# timing_model.tcl
# Liberty timing model of the routed block
# ============================================================================

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(MODEL_SPEF)

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(TOP) \
    $::env(MODEL_LIBERTY)
