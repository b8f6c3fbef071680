# ============================================================================
# handoff_readback.tcl : netlist and SPEF views read back in OpenROAD
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set failed 0

# ============================================================================
# Netlist
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $handoff_dir/fba_slice.v
link_design fba_slice

set cells [get_cells *]
set scan_flops 0
set macros 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match fakeram* $master]} {
    incr macros
  }
}
puts "handoff_readback: netlist [llength $cells] instances, $scan_flops scan flops, $macros macros, [llength [get_ports *]] ports"
if {$scan_flops == 0 || $macros != 22} {
  set failed 1
}

# ============================================================================
# Parasitics, one corner at a time
# ============================================================================

# Loads on the net of a driver pin or port, pins and output ports. A port's
# net carries the port's name.
proc loads {name} {
  if {[string first / $name] >= 0} {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set nets [get_nets -quiet $name]
  }
  if {![llength $nets]} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $nets] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $nets] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# A driver with no load has no wire to annotate (unread inputs, the tree's
# dummy loads, unused SRAM outputs). Every driver with a load must be
# annotated in full.
foreach corner {SS TT FF} {
  read_spef $handoff_dir/fba_slice_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "handoff_readback: spef $corner annotation report not understood"
    set failed 1
    continue
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $text]
  set loaded 0
  foreach {- name} $listed {
    if {[loads $name] > 0} {
      incr loaded
    }
  }
  if {[llength $listed] / 2 != $unannotated + $partial} {
    puts "handoff_readback: spef $corner lists [expr {[llength $listed] / 2}] drivers, not [expr {$unannotated + $partial}]"
    set failed 1
  }
  puts "handoff_readback: spef $corner $unannotated unannotated and $partial partially annotated drivers, $loaded of them loaded"
  if {$loaded} {
    set failed 1
  }
}

if {$failed} {
  puts "handoff_readback: FAIL"
  exit 1
}
puts "handoff_readback: PASS"
