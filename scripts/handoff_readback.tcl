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

# Loads on the net of a driver pin or port, or -1 for a name not found.
# Exact lookups, because pattern searches over the whole netlist made this
# loop take minutes.
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return -1
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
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
  set lost 0
  foreach {- name} $listed {
    set count [loads $name]
    if {$count > 0} {
      incr loaded
    } elseif {$count < 0} {
      incr lost
    }
  }
  if {$lost} {
    puts "handoff_readback: spef $corner $lost listed drivers not found in the netlist"
    set failed 1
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
