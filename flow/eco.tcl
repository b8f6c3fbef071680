# ============================================================================
# eco.tcl : setup and hold repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
read_db  $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

# The constraints are sourced again so that the port budgets count from
# the routed tree's mean arrival, as at sign-off. The routed design's own
# SDC holds the figures of the tree before routing.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

proc eco_summary {label} {
  puts [format "eco: %-6s setup WNS %.1f ps, TNS %.1f ps, %d violating; hold WNS %.1f ps, TNS %.1f ps, %d violating" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
eco_summary before

# Pins and place of every net's cells, to find the nets that the repair
# touches
proc net_state {net} {
  set state {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend state [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
  }
  return $state
}

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source [file join $flow_dir strap_keepout.tcl]
global_route -start_incremental

# The nets that the repair changes lose their extracted parasitics. Without
# an estimate the timer gave them no wire at all (EST-0027, wire load
# models): in route10 217 of the 228 failing endpoints ran through one such
# net, a 51-load net on which the repair had swapped the inputs of three
# loads; routed, its far load's pin came 69 ps after its driver
# (runs/2026-12-25_route11.rst, section 6). The global
# route's estimate is made for every net, and the extraction is then read
# again over it, so that the changed nets, and only they, get their
# parasitics from the incremental global route.
eco_summary extracted
estimate_parasitics -global_routing
eco_summary estimate
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
eco_summary re-read
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The route after the repair rewires every net, and the routed setup slack
# came 31.3 ps (route9) and 37.3 ps (route10) below the repair's estimate of
# +10 ps. Setup is repaired to a 45 ps margin, which the repair reached up to
# +31.8 ps on route10's routed database (runs/2026-12-25_route10.rst,
# section 6).
repair_timing -setup -setup_margin 45 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shift mode, with scan_en free: the scan-enable tree's slew, capacitance
# and hold at the SE and clock-gate test-enable pins. The functional
# constraints' case analysis is lifted, since the shift file is sourced
# over them.
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
eco_summary shift

# The scan-enable chain is rebuilt as a tree (scan_enable_tree.tcl). Its new
# and changed nets have no global route yet, so every net is estimated from
# placement and the extraction is read again over the unchanged ones.
source [file join $flow_dir scan_enable_tree.tcl]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
eco_summary shift-tree
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_summary shift-repaired
source $::env(CLOCK_TREE_SDC)
eco_summary repair

# Only new and resized cells move in legalisation, so that the rest keep
# their wiring.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps the wires of a net whose pins did not change, so the
# wires of every touched net go.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 970 "eco: $touched nets rewired"
global_route -end_incremental

# The router runs in a session of its own, which holds no timing data or
# parasitics, so that its peak stays that of the base run's router. The
# guides of the incremental global route are kept in the database.
write_db  $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
puts "eco: DONE"

