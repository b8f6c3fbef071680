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

set model $::env(HANDOFF_DIR)/fba_slice_$corner.lib
write_timing_model -library_name fba_slice_$corner -cell_name fba_slice $model

# ============================================================================
# Estimate mark
# ============================================================================

# The SRAM views are typical only. The mark takes the place of the empty
# comment attribute of the library group, where every Liberty reader keeps it.
set file [open $model]
set text [read $file]
close $file
set mark "comment : \"Estimate: SRAM arcs rest on typical-only fakeram views with a 10% derate, $corner corner, parasitics [file tail $::env(HANDOFF_SPEF)]\";"
if {![regsub {\n  comment +: "";\n} $text "\n  $mark\n" text]} {
  utl::error FLW 972 "handoff_model: no empty library comment in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

puts "handoff_model: $corner model written"
puts "handoff_model: DONE"
