# ============================================================================
# bad_scan_enable.tcl : one scan flop cut from the scan-enable tree
# ============================================================================

# SE of the first scan flop moved to a net with no driver
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect [odb::dbNet_create $block cut_scan_enable]
    puts "bad_scan_enable: SE of [$inst getName] cut from scan_en"
    break
  }
}
