# ============================================================================
# pins.tcl : ports on the west and east edges in a fixed order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Port names of a bus, most significant bit first, or of a single port
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "pins: no port $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Spread ports from north to south over the core's height, on the tracks
# of a horizontal layer
proc spread {names edge_x layer track_offset track_pitch size top bottom} {
  set step [expr {($top - $bottom) / [llength $names]}]
  set y [expr {$top - $step / 2}]
  foreach name $names {
    set track_y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $track_y] \
      -pin_size $size -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# ============================================================================
# West edge: order spine
# ============================================================================

# North to south: acknowledge stream, upper half of the order stream, clock,
# reset and scan enable, lower half of the order stream.
set order_bits [bus ord_data]
set west_ports [concat \
  [bus ack_ready] [bus ack_valid] [bus ack_data] \
  [bus ord_ready] [bus ord_valid] [lrange $order_bits 0 127] \
  [bus clk] [bus rst_n] [bus scan_en] \
  [lrange $order_bits 128 end]]
spread $west_ports $die_lx M4 0.012 0.048 {0.240 0.024} $core_uy $core_ly

# ============================================================================
# East edge: publisher spine
# ============================================================================

# North to south: result stream, then fill stream
set east_ports [concat \
  [bus res_ready] [bus res_valid] [bus res_data] \
  [bus fill_ready] [bus fill_valid] [bus fill_data]]
spread $east_ports $die_ux M4 0.012 0.048 {0.240 0.024} $core_uy $core_ly

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 31 on the west edge and 32 to 63 on the east edge, on M6 so
# that they stay clear of the M4 order above. Chain k of an edge takes the
# k-th band from the south, input below output, which matches the bands that
# flow/scan_stitch.tcl cuts after global placement.
foreach {edge_x first} [list $die_lx 0 $die_ux 32] {
  set names {}
  for {set chain [expr {$first + 31}]} {$chain >= $first} {incr chain -1} {
    lappend names "scan_out\[$chain\]" "scan_in\[$chain\]"
  }
  spread $names $edge_x M6 0.016 0.064 {0.240 0.032} $core_uy $core_ly
}

# ============================================================================
# Check
# ============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "pins: [$bterm getName] has no place"
  }
}
