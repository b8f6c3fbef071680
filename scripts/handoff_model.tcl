# ============================================================================
# handoff_model.tcl : Liberty timing model of the routed slice
# ============================================================================

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output and hides hold misses at the top.
source $::env(PLATFORM_TCL)
set corner $::env(HANDOFF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db   $::env(FLOW_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The constraints come without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fba_slice_$corner -cell_name fba_slice $::env(HANDOFF_DIR)/fba_slice_$corner.lib
puts "handoff_model: DONE"
