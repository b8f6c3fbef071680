# ============================================================================
# final_timing.tcl : routed timing at each corner
# ============================================================================

# The final report reads the extracted parasitics once, which leaves the
# fast corner a few ps off. They are read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ============================================================================
# Summary
# ============================================================================

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -clocks clk -scenes slow -digits 1
report_clock_latency -clocks clk -scenes fast -digits 1
puts [format "final_timing: setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts [format "final_timing: hold  WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
foreach {corner delay} {slow max fast min} {
  report_checks -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
}
