# ============================================================================
# slvt_share.tcl : share of logic cells in each threshold flavour
# ============================================================================

set max_slvt_pct 28.0

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# Logic cells only: macros, taps, end caps and fillers carry no function.
foreach flavour {L SL R} {
  set count($flavour) 0
}
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr other
  }
}
set total [expr {$count(L) + $count(SL) + $count(R) + $other}]
if {$total == 0} {
  puts "slvt_share: no logic cells in [file tail $::env(FLOW_DATABASE)]"
  puts "slvt_share: FAIL"
  return
}

foreach {flavour label} {L LVT SL SLVT R RVT} {
  puts [format "slvt_share: %-5s %8d cells %6.2f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "slvt_share: %-5s %8d cells" other $other]

set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt_share: SLVT share %.2f%% of %d logic cells, limit %.0f%%" $share $total $max_slvt_pct]
puts "slvt_share: [expr {$share <= $max_slvt_pct && $other == 0 ? "PASS" : "FAIL"}]"
