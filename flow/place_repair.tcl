# ============================================================================
# place_repair.tcl : setup repair before detailed placement
# ============================================================================

# Hold waits for the clock tree, so only setup is repaired here. Detailed
# placement then legalises what the repair added or resized.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffers from this stage's repairs join the supplies
global_connect
