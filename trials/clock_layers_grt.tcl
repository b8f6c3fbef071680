# ============================================================================
# clock_layers_grt.tcl : global route of a built clock tree with a given
#                        clock layer range, and the trunk's layers and taps
# ============================================================================
#
# Reads a clock tree database (4_cts.odb) with its constraints, sets the
# clock nets' layer range to CL_LAYERS (for example M5-M6) and the signal
# range to M2-M7 with the platform's adjustment of 0.25, routes globally,
# and reports for each trunk stage the length of its route guides by layer,
# then the arrival at each trunk tap and the worst slacks with global-route
# parasitics. No timing repair runs. CL_NDR, when set, gives the trunk nets
# a non-default spacing rule first. Run as
#   CL_DB=.../4_cts.odb CL_SDC=.../4_cts.sdc CL_LAYERS=M5-M6 \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#     openroad -threads 3 -no_init -exit trials/clock_layers_grt.tcl
# The slow-corner libraries are those of the flow's slow corner.

foreach name {CL_DB CL_SDC CL_LAYERS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "clock_layers_grt: $name is not set"
  }
}
set lib $::env(PLATFORM_DIR)/lib/NLDM
foreach pattern {asap7sc7p5t_*_LVT_SS_nldm_* asap7sc7p5t_*_SLVT_SS_nldm_* fakeram*.lib} {
  set files [glob -nocomplain $lib/$pattern]
  if {$files eq ""} {
    error "clock_layers_grt: no library matches $lib/$pattern"
  }
  foreach file $files {
    read_liberty $file
  }
}
read_db  $::env(CL_DB)
read_sdc $::env(CL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock $::env(CL_LAYERS)
# With CL_NDR set (for example "M5:M6 *3"), the trunk nets get a
# non-default rule with that spacing before the route.
if {[info exists ::env(CL_NDR)]} {
  create_ndr -name trunk_spacing -spacing $::env(CL_NDR)
  set assigned 0
  foreach inst [$block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} continue
    assign_ndr -ndr trunk_spacing -net [[[$inst findITerm Y] getNet] getName]
    incr assigned
  }
  puts "clock_layers: rule trunk_spacing ($::env(CL_NDR)) on $assigned trunk nets"
}
puts "clock_layers: signal [$block getMinRoutingLayer]-[$block getMaxRoutingLayer], clock [$block getMinLayerForClock]-[$block getMaxLayerForClock]"
global_route -congestion_iterations 30 -verbose

# Route guide length by layer of each trunk stage, in um
set stages {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    lappend stages [$inst getName]
  }
}
if {$stages eq ""} {
  error "clock_layers_grt: no trunk buffer clk_trunk_* in the database"
}
foreach name [lsort $stages] {
  set net [[[$block findInst $name] findITerm Y] getNet]
  array unset length
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    set piece [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $piece : $piece}]
  }
  set line ""
  foreach layer [lsort [array names length]] {
    append line [format " %s %.1f" $layer $length($layer)]
  }
  puts "clock_layers: guides $name$line"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
for {set tap 0} {[$block findInst clk_tap_$tap] ne "NULL"} {incr tap} {
  puts "clock_layers: arrival at clk_tap_$tap/Y"
  report_arrival clk_tap_$tap/Y -digits 1
}
if {$tap == 0} {
  error "clock_layers_grt: no trunk tap clk_tap_0"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
