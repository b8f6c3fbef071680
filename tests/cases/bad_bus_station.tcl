# ============================================================================
# bad_bus_station.tcl : a bus station that the bus plan can't find
# ============================================================================

# East port registers of the fill bus renamed
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_egress.fill_data*} [$inst getName]]} {
    $inst rename "renamed_[$inst getName]"
  }
}
