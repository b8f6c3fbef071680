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
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The rerouted nets' extracted delay can exceed the global-route estimate
# (route3 lost 20 ps from global to detailed route), so setup is repaired to
# a 10 ps margin.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shift mode
source $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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

# ============================================================================
# Detailed route and fill
# ============================================================================

# A pin left without an access point stops the router (DRT-1231), also on
# nets that the repair didn't touch. Their wires go too, and the router runs
# once more.
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} route_error]
set route_log [utl::teeStringEnd]
if {$route_failed} {
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$blocked eq ""} {
    error $route_error
  }
  foreach {line pin} $blocked {
    set cut  [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for blocked pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    utl::info FLW 971 "eco: [$net getName] rewired for pin $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
source [file join $flow_dir fill_keepout.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report of this variant reads 6_1_fill, and the GDS and the
# sign-off take the constraints as 6_final.sdc.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_summary after
puts "eco: DONE"
