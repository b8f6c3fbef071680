# ============================================================================
# fill_keepout.tcl : strap keep-outs removed ahead of the fillers
# ============================================================================

# Every hard placement blockage comes from flow/strap_keepout.tcl, because
# the floorplan's own keep-outs at the macro pins are soft.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 962 "fill_keepout: $removed strap keep-outs removed"
