# ============================================================================
# bad_floorplan.tcl : damage that the flow checks must catch
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Bank turned upside down
foreach inst [$block getInsts] {
  if {[string match {g_bank*5*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# Scan input moved to the north edge
place_pin -pin_name {scan_in[3]} -layer M5 \
  -location [list 100.0 [expr {[$die yMax] / double($dbu)}]] -pin_size {0.032 0.240} -force_to_die_boundary

# Chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Keep-out removed from one macro pin edge
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

# Supply pin left open
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Constraints with a name that matches nothing
set sdc [file join [file dirname [info script]] bad_constraints.sdc]
