# ============================================================================
# strap_keepout.tcl : placement keep-outs under the M7 supply straps
# ============================================================================

# The rails reach the M7 straps through stacks of M2 to M6 cuts. A pin under
# a strap kept its access point in a fresh route (route4), but lost it once
# its neighbours were wired: the ECO's router stopped in run eco1 on two SE
# pins that lay under one strap (DRT-1231). Logic is therefore kept off each
# strap's footprint from placement to detailed route. The keep-outs are hard
# placement blockages, removed again before filler placement so that the
# fillers close the rows (flow/fill_keepout.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Strap footprints by query
set keepouts 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] < 10 * $dbu} continue
      set lx [expr {max([$box xMin], [$core xMin])}]
      set ux [expr {min([$box xMax], [$core xMax])}]
      set ly [expr {max([$box yMin], [$core yMin])}]
      set uy [expr {min([$box yMax], [$core yMax])}]
      if {$ux <= $lx || $uy <= $ly} continue
      odb::dbBlockage_create $block $lx $ly $ux $uy
      incr keepouts
    }
  }
}
if {$keepouts == 0} {
  utl::error FLW 960 "strap_keepout: no M7 strap found"
}
utl::info FLW 961 "strap_keepout: $keepouts keep-outs under the M7 straps"

# Tap cells under a strap
# The taps were placed before the grid, so some lie in a keep-out, which the
# placement check counts as off the rows. Each moves east out of it by the
# fewest sites, or west where the row ends first.
set footprints {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  lappend footprints [$blockage getBBox]
}
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach footprint $footprints {
    if {[$box xMax] <= [$footprint xMin] || [$box xMin] >= [$footprint xMax]} continue
    if {[$box yMax] <= [$footprint yMin] || [$box yMin] >= [$footprint yMax]} continue
    set row       [dict get $rows [$box yMin]]
    set row_box   [$row getBBox]
    set site_step [$row getSpacing]
    set origin_x  [lindex [$row getOrigin] 0]
    set width     [$box getDX]
    set east [expr {$origin_x + int(ceil(([$footprint xMax] - $origin_x) / double($site_step))) * $site_step}]
    set west [expr {$origin_x + int(floor(([$footprint xMin] - $width - $origin_x) / double($site_step))) * $site_step}]
    set x [expr {$east + $width <= [$row_box xMax] ? $east : $west}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr moved
    break
  }
}
utl::info FLW 963 "strap_keepout: $moved tap cells moved out of the keep-outs"
