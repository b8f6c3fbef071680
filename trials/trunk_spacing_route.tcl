# ============================================================================
# trunk_spacing_route.tcl : detailed route of a global-routed database with
#                           the trunk spacing rule, and the trunk's
#                           extracted wires
# ============================================================================
#
# Reads a global-routed database (5_1_grt.odb, whose guides it keeps), gives
# the trunk nets (those driven by clk_trunk_* buffers) the rule of
# flow/cts_trunk.tcl (three times the minimum spacing on M5 and M6) when
# the database has none, routes in detail with the flow's arguments,
# extracts with the platform's rules and writes the routed database and
# its SPEF into TS_OUT. The taps' arrivals are then read from these by
# another session. Run as
#   TS_DB=.../5_1_grt.odb TS_OUT=... PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#     openroad -threads 12 -no_init -exit trials/trunk_spacing_route.tcl

foreach name {TS_DB TS_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "trunk_spacing_route: $name is not set"
  }
}
file mkdir $::env(TS_OUT)
read_db $::env(TS_DB)
set block [ord::get_db_block]

set spaced 0
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} {
    if {[$block findNonDefaultRule clk_trunk_spacing] eq "NULL"} {
      create_ndr -name clk_trunk_spacing -spacing {M5:M6 *3}
    }
    assign_ndr -ndr clk_trunk_spacing -net [$net getName]
  }
  incr spaced
}
if {$spaced == 0} {
  error "trunk_spacing_route: no trunk net in $::env(TS_DB)"
}
puts "trunk_spacing_route: $spaced trunk nets with the spacing rule"

detailed_route -output_drc $::env(TS_OUT)/route_drc.rpt -droute_end_iter 30 -verbose 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TS_OUT)/route.spef
write_db   $::env(TS_OUT)/route.odb
puts "trunk_spacing_route: DONE"
