# ============================================================================
# eco_route.tcl : detailed route and fill of the repaired database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/6_eco_grt.odb
set block [ord::get_db_block]

# ============================================================================
# Detailed route and fill
# ============================================================================

# The router stopped with DRT-1231 (a pin without an access point) when it
# started from the wired design: in runs route7 and route8 on nets that no
# repair had touched, and on a new pin after each restart. The router's own
# pin access, run alone on route8's ECO database, gave every one of the
# 682,009 signal pins a preferred access point with the wires in place and
# without them, so the stop comes from the routing of a wired design and not
# from the placement. A fresh route from guides did not stop in any run, so
# the wires of every net go and the guides of the incremental global route
# stay; the router then routes the whole design from its guides.
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rewired
}
utl::info FLW 975 "eco_route: wires of $rewired nets removed, guides kept"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
utl::info FLW 976 "eco_route: route ended"
source [file join $flow_dir fill_keepout.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report of this variant reads 6_1_fill, and the GDS and the
# sign-off take the constraints as 6_final.sdc.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_eco_grt.sdc $::env(RESULTS_DIR)/6_final.sdc

puts "eco_route: DONE"
