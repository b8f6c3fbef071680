# ============================================================================
# place_repair.tcl : setup repair before detailed placement
# ============================================================================

# Hold waits for the clock tree, so only setup is repaired here. Detailed
# placement then legalises what the repair added or resized.
estimate_parasitics -placement
# The worst paths here are in the RTL, and repair of all 8,000 failing
# endpoints took over half an hour without moving the worst slack. The
# clock tree stage repairs every endpoint again, so this pass stops at the
# worst 5% of them.
repair_timing_helper -setup -repair_tns 5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffers from this stage's repairs join the supplies
global_connect
