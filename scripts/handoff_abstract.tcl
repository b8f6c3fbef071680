# ============================================================================
# handoff_abstract.tcl : LEF abstract and pin order of the slice
# ============================================================================

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/fba_slice.lef

# ============================================================================
# Pin order
# ============================================================================

# One line per pin, by edge and from north to south, as the pins are placed
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < ([$die xMin] + [$die xMax]) / 2} {
    set edge west
  } else {
    set edge east
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge $y [$bterm getName] $layer]
}

set order [open $::env(HANDOFF_DIR)/fba_slice_pins.txt w]
puts $order [format "%-5s  %-16s  %-5s  %10s" edge pin layer "y (um)"]
foreach pin [lsort -index 0 [lsort -integer -decreasing -index 1 $pins]] {
  lassign $pin edge y name layer
  puts $order [format "%-5s  %-16s  %-5s  %10.3f" $edge $name $layer [expr {$y / double($dbu)}]]
}
close $order

puts "handoff_abstract: [llength $pins] signal pins"
puts "handoff_abstract: DONE"
