# ============================================================================
# parasitic_correlation.tcl : wire capacitance of a net sample, estimated
#                             from global route or read from an extraction
# ============================================================================
#
# Writes the wire capacitance at the slow corner of every PC_STEP-th signal
# net (clock nets included, supply nets left out) to PC_OUT, one line per
# net: name, wire capacitance in fF. With PC_SPEF set the capacitance comes
# from that extraction, else from the global route's estimate
# (estimate_parasitics -global_routing, the platform's layer table). Run on
# 5_1_grt.odb without PC_SPEF and on 6_final.odb with its SPEF, then compare
# the two files with trials/parasitic_correlation.py. Run as
#   PC_DB=... PC_OUT=... [PC_SPEF=...] [PC_STEP=20] PLATFORM_DIR=... \
#     openroad -threads 1 -no_init -exit trials/parasitic_correlation.tcl

foreach name {PC_DB PC_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "parasitic_correlation: $name is not set"
  }
}
set step [expr {[info exists ::env(PC_STEP)] ? $::env(PC_STEP) : 20}]
set lib $::env(PLATFORM_DIR)/lib/NLDM
foreach pattern {asap7sc7p5t_*_LVT_SS_nldm_* asap7sc7p5t_*_SLVT_SS_nldm_* fakeram*.lib} {
  set files [glob -nocomplain $lib/$pattern]
  if {$files eq ""} {
    error "parasitic_correlation: no library matches $lib/$pattern"
  }
  foreach file $files {
    read_liberty $file
  }
}
read_db $::env(PC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PC_SPEF)]} {
  read_spef $::env(PC_SPEF)
  set source "extraction"
} else {
  estimate_parasitics -global_routing
  set source "global-route estimate"
}

set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend names [$net getName]
}
set names [lsort $names]
set out [open $::env(PC_OUT) w]
set count 0
for {set i 0} {$i < [llength $names]} {incr i $step} {
  set name [lindex $names $i]
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "parasitic_correlation: net $name not found by the timer"
  }
  # Wire capacitance of the net at the slow scene, in farads
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  if {![string is double -strict $wire]} {
    error "parasitic_correlation: no wire capacitance for $name"
  }
  set wire [format %.4f [expr {$wire * 1e15}]]
  puts $out "$name $wire"
  incr count
}
close $out
puts "parasitic_correlation: $count nets from the $source written to $::env(PC_OUT)"
