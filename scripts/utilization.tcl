# ============================================================================
# utilization.tcl : cell counts, areas and core utilization
# ============================================================================

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# ============================================================================
# Cells by kind
# ============================================================================

foreach kind {macro tap filler flop cell} {
  set count($kind) 0
  set area($kind)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {[regexp {^(SDFH|SDFL|DFF)} [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

set logic_count [expr {$count(cell) + $count(flop)}]
set logic_area  [expr {$area(cell) + $area(flop)}]

puts [format "utilization: %-22s %8d cells %10.1f um2" "standard cells" $logic_count $logic_area]
puts [format "utilization: %-22s %8d cells %10.1f um2" "of which flops" $count(flop) $area(flop)]
puts [format "utilization: %-22s %8d cells %10.1f um2" "taps and end caps" $count(tap) $area(tap)]
puts [format "utilization: %-22s %8d cells %10.1f um2" "fill and decap" $count(filler) $area(filler)]
puts [format "utilization: %-22s %8d cells %10.1f um2" "macros" $count(macro) $area(macro)]

# ============================================================================
# Core
# ============================================================================

# Utilization counts cells, taps and macros over the core; fill and decap
# cells, which the routed database has in every free site, are left out. Density counts
# cells and taps over the core that the macros leave free.
set core_area [area_of [$block getCoreArea]]
if {$core_area > 0} {
  set used [expr {$logic_area + $area(tap) + $area(macro)}]
  puts [format "utilization: %-22s %10.1f um2" "core" $core_area]
  puts [format "utilization: %-22s %10.1f %%" "utilization" [expr {100 * $used / $core_area}]]
  puts [format "utilization: %-22s %10.1f %%" "density outside macros" \
    [expr {100 * ($logic_area + $area(tap)) / ($core_area - $area(macro))}]]
} else {
  puts "utilization: no core yet, so no utilization"
}
puts "utilization: DONE"
