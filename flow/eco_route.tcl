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

# A pin left without an access point stops the router (DRT-1231), also on
# nets that the repair didn't touch. In run route8 the router stopped on one
# pin in its first route and on another in its second, so the router runs
# again after each stop, up to eco_route_rounds times. Before each new
# route, the wires go of each named pin's net and of the other signal nets
# on its instance; the clock nets of the tree keep theirs.
set eco_route_rounds 6
set round 1
while 1 {
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} route_error]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    utl::info FLW 974 "eco_route: route $round ended"
    break
  }
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$blocked eq ""} {
    error $route_error
  }
  if {$round >= $eco_route_rounds} {
    error "eco_route: pins without an access point after $round routes"
  }
  foreach {line pin} $blocked {
    set cut  [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for blocked pin $pin"
    }
    set pin_net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$net ne $pin_net && [$net getSigType] eq "CLOCK"} continue
      utl::info FLW 971 "eco_route: [$net getName] rewired for pin $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  incr round
}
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
