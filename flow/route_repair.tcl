# ============================================================================
# route_repair.tcl : repair with global-route parasitics (POST_GLOBAL_ROUTE_TCL)
# ============================================================================
#
# Sourced by the stock global-route step once the design is routed globally
# and its parasitics are estimated from the routes, before the database is
# written. Run route2 repaired only after the tree, with parasitics estimated
# from placement, and its routed design missed by -77.2 ps of setup (706
# endpoints), -34.5 ps of hold (scan inputs) and 390 ps of slew against the
# 320 ps limit (135 pins). Global-route parasitics follow the routed wires,
# so this hook repairs slew, capacitance, setup and hold against them, then
# legalises the changed cells and routes the changed nets again.
#
# The stock incremental repair (SKIP_INCREMENTAL_REPAIR = 0) is not used: it
# takes no bound on the setup repair, and no slew margin of its own.

# Slew and capacitance are repaired to 10% inside their limits, since a
# net's extracted load came out above its global-route estimate in route2.
set route_repair_slew_margin 10
set route_repair_cap_margin  10

# The same bound as the setup repair after the tree
set route_repair_setup_iterations 1500

proc route_repair_report {label} {
  puts "route_repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "route_repair: slew violations [sta::max_slew_violation_count]"
  puts "route_repair: capacitance violations [sta::max_capacitance_violation_count]"
}

# Routes the nets of the cells that legalisation moved or resized again
proc route_repair_legalise {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$label.rpt
  estimate_parasitics -global_routing
}

route_repair_report "before repair"

repair_design -verbose \
  -slew_margin $route_repair_slew_margin \
  -cap_margin $route_repair_cap_margin
route_repair_legalise design
route_repair_report "after design repair"

repair_timing_helper -setup -max_iterations $route_repair_setup_iterations
repair_timing_helper -hold

# The hold of a scan input counts from the mean clock arrival to the first
# flop of its chain, and that skew moves between global route and the
# extracted design. Route4 left this repair at +0.1 ps, and its sign-off found
# the scan inputs 18.7 ps short at SS and 18.0 ps at FF. The scan inputs are
# therefore repaired 20 ps beyond the hold margin, by an earlier minimum
# input delay in this session only. The constraints are then read again.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {scan_in[*]}]
estimate_parasitics -global_routing
puts "route_repair: scan inputs, 20 ps early"
report_worst_slack -min -digits 1
repair_timing_helper -hold

# Shift mode, with scan_en free, which the functional constraints hold
# constant: the scan-enable tree's slew and capacitance against its global
# routes, and hold at the SE and clock-gate test-enable pins. The shift file
# is sourced over the functional constraints, so their case analysis is
# lifted.
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
route_repair_report "shift mode, before repair"
repair_design -verbose \
  -slew_margin $route_repair_slew_margin \
  -cap_margin $route_repair_cap_margin
repair_timing_helper -hold
route_repair_report "shift mode, after repair"
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -global_routing
route_repair_legalise timing

global_connect
check_placement
route_repair_report "after timing repair"
