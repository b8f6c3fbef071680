# ============================================================================
# cts_repair.tcl : timing repair against the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
# SDC_FILE is unset in this stage, so the path comes as CLOCK_TREE_SDC.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# SRAM inputs, where the 50 ps hold binds at the fast corner
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]

# ============================================================================
# Tree before repair
# ============================================================================

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -clocks clk -scenes slow -digits 1
report_clock_latency -clocks clk -scenes fast -digits 1
report_checks -path_delay min -corner fast -to $macro_inputs -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Setup, then hold
# ============================================================================

# Placement repair ran at about 50 moves a minute and hardly moved the
# worst slack, whose paths are in the RTL, so all 8,000 failing endpoints
# would take hours. Setup repair stops after 1,500 moves, about half an
# hour, and hold, which no slower clock mends, is repaired in full.
repair_timing_helper -setup -max_iterations 1500
repair_timing_helper -hold

# Shift mode is repaired too, with the shift constraints loaded alone, and
# the functional constraints are then read again for the stages that follow.
# The shift constraints leave scan_en free, so this pass repairs the
# scan-enable tree, which the functional constraints hold constant: its
# slew and capacitance, and hold at the SE and clock-gate test-enable pins.
# The scan inputs' hold check in the cell's Liberty view does not depend on
# the scan enable, so the functional pass has already repaired them (run
# route2 found nothing more). Buffers on a scan input or on the scan-enable
# tree lie on no functional path.
# Sourced over the functional constraints, the shift file would keep their
# case analysis on scan_en, so it is lifted here.
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
puts "cts_repair: shift mode, before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "cts_repair: shift mode slew violations [sta::max_slew_violation_count]"
puts "cts_repair: shift mode capacitance violations [sta::max_capacitance_violation_count]"
report_checks -path_delay min -corner fast -through [get_ports scan_en] -format end -group_path_count 5 -digits 1
repair_design -verbose
repair_timing_helper -hold
puts "cts_repair: shift mode, after repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
source $::env(CLOCK_TREE_SDC)

detailed_placement
check_placement

# Trunk, tree and repair buffers join the supplies
global_connect

# ============================================================================
# After repair
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -to $macro_inputs -format end -group_path_count 5 -digits 1
