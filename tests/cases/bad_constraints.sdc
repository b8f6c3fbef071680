# ============================================================================
# bad_constraints.sdc : functional constraints plus a dead false path
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/fba_slice_func.sdc]

# Names a port that the slice does not have, so the check must refuse it.
set_false_path -to [get_ports ord_nonexistent]
