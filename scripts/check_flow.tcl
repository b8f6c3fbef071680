# ============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed database
# ============================================================================

set project [file dirname [file dirname [file normalize [info script]]]]
set sdc     $project/constraints/fba_slice_func.sdc
set failed  0

proc result {ok item detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "check_flow: %-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

# Messages of one command, one list element a line
proc captured {command} {
  tee -variable text -quiet $command
  return [lsearch -all -inline -not [split $text "\n"] {}]
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FLOW_DATABASE)
if {[info exists ::env(FLOW_DAMAGE)]} {
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Every message while the SDC is read means that a name matched nothing or
# a command was refused.
set messages [captured [list read_sdc $sdc]]
result [expr {![llength $messages]}] sdc "[llength $messages] messages reading [file tail $sdc]: [lrange $messages 0 2]"

estimate_parasitics -placement
set messages [captured {check_setup -verbose}]
result [expr {![llength $messages]}] check_setup "[llength $messages] lines: [lrange $messages 0 3]"

# ============================================================================
# Macros
# ============================================================================

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {[llength $macros] > 0 && ![llength $faults]}] macros "[llength $macros] macros, [llength $faults] faults: [lrange $faults 0 2]"

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin is on the net of its kind, and each supply net forms one
# grid with its pins.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open]}] supply_pins "[llength $open] supply pins open or on the wrong net: [lrange $open 0 2]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 grid_$net_name "no net $net_name"
    continue
  }
  set ok [expr {![catch {captured [list check_power_grid -net $net_name -floorplanning]} messages]}]
  result $ok grid_$net_name "check_power_grid: [lrange [split $messages \n] 0 2]"
}

puts "check_flow: [expr {$failed ? "FAIL" : "PASS"}]"
