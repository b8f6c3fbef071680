# ============================================================================
# handoff_check.tcl : LEF abstract and Liberty models against the database
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set lef_file    $handoff_dir/fba_slice.lef

read_db $::env(FLOW_DATABASE)
if {[info exists ::env(FLOW_DAMAGE)]} {
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "handoff_check: fault: $text"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Edge of a pin box, from its side of the outline
proc edge_of {box left right} {
  if {[$box xMin] == $left} {
    return west
  } elseif {[$box xMax] == $right} {
    return east
  }
  return none
}

# ============================================================================
# Abstract as read back
# ============================================================================

read_lef -library $lef_file
set master [[ord::get_db] findMaster fba_slice]
if {$master eq "NULL"} {
  puts "handoff_check: no macro fba_slice in [file tail $lef_file]"
  puts "handoff_check: FAIL"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [microns [$master getWidth]] x [microns [$master getHeight]] against the die [microns [$die dx]] x [microns [$die dy]]"
}

# ============================================================================
# Signal pins: side, layer, place and order
# ============================================================================

set expected(west) {}
set expected(east) {}
set design_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr design_pins
  set name [$bterm getName]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $box [$die xMin] [$die xMax]]
  lappend expected($edge) [list [expr {[$box yMin] + [$box yMax]}] $name]
  set design($name) [list $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set found(west) {}
set found(east) {}
set found(none) {}
set abstract_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr abstract_pins
  set name [$mterm getName]
  set mpins [$mterm getMPins]
  if {[llength $mpins] != 1 || [llength [[lindex $mpins 0] getGeometry]] != 1} {
    fault "$name has [llength $mpins] ports, not one shape"
    continue
  }
  set box [lindex [[lindex $mpins 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box 0 [$master getWidth]]
  lappend found($edge) [list [expr {[$box yMin] + [$box yMax]}] $name $layer]
  if {![info exists design($name)]} {
    fault "$name is in the abstract but not in the database"
    continue
  }
  set shape [list $edge $layer [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
    [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
  if {$shape ne $design($name)} {
    fault "$name is $edge $layer at [lrange $shape 2 end] in the abstract, [lrange $design($name) 0 1] at [lrange $design($name) 2 end] in the database"
  }
}
if {$abstract_pins != $design_pins} {
  fault "$abstract_pins signal pins in the abstract, $design_pins in the database"
}
foreach pin $found(none) {
  fault "[lindex $pin 1] is on neither side edge"
}

# Order along each edge, north to south, and in the file
set file_order {}
foreach edge {west east} {
  set abstract_order [lmap pin [lsort -integer -decreasing -index 0 $found($edge)] {lindex $pin 1}]
  set design_order   [lmap pin [lsort -integer -decreasing -index 0 $expected($edge)] {lindex $pin 1}]
  if {$abstract_order ne $design_order} {
    set first 0
    while {[lindex $abstract_order $first] eq [lindex $design_order $first]} {
      incr first
    }
    fault "$edge order differs from pin [expr {$first + 1}]: [lindex $abstract_order $first] in the abstract, [lindex $design_order $first] in the database"
  }
  lappend file_order {*}$design_order
  set order($edge) [lsort -integer -decreasing -index 0 $found($edge)]
}
set file [open $lef_file]
set listed {}
foreach {- name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $file]] {
  if {$name ni {VDD VSS}} {
    lappend listed $name
  }
}
close $file
if {$listed ne $file_order} {
  fault "the abstract does not list its signal pins west then east, north to south"
}
puts "handoff_check: pins west [llength $found(west)], east [llength $found(east)], off the side edges [llength $found(none)], of $design_pins in the database"

# ============================================================================
# Supply pins and obstructions
# ============================================================================

foreach {net_name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  set bterm [$block findBTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fault "no $type pin $net_name in the abstract"
    continue
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set design_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend design_shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[lsort $abstract_shapes] ne [lsort $design_shapes]} {
    fault "$net_name has [llength $abstract_shapes] shapes in the abstract, [llength $design_shapes] in the database, or they differ"
  }
  set layers [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]]
  puts "handoff_check: supply $net_name [llength $abstract_shapes] straps on $layers"
}

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
set covered [lsort -unique $covered]
if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} {
  fault "layers obstructed in full: $covered, not M1 to M7"
}
puts "handoff_check: obstructions in full on $covered"

# ============================================================================
# Liberty models as read back
# ============================================================================

# Every signal pin of the abstract must be a port of each model, and each
# model must carry its estimate mark.
set lef_names [lsort [concat {*}[lmap edge {west east} {lmap pin $found($edge) {lindex $pin 1}}]]]
foreach corner {slow fast} {
  set model $handoff_dir/fba_slice_$corner.lib
  read_liberty $model
  set library [sta::find_liberty fba_slice_$corner]
  set cell ""
  if {$library ne "NULL" && $library ne ""} {
    set cell [$library find_liberty_cell fba_slice]
  }
  if {$cell eq "" || $cell eq "NULL"} {
    fault "$corner model has no cell fba_slice"
    continue
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  set ports [lsort $ports]
  set missing 0
  foreach name $lef_names {
    if {[lsearch -exact -sorted $ports $name] < 0} {
      incr missing
    }
  }
  if {$missing} {
    fault "$corner model lacks $missing of the abstract's [llength $lef_names] signal pins"
  }
  set file [open $model]
  set marked [regexp {comment : "Estimate: [^"]*"} [read $file]]
  close $file
  if {!$marked} {
    fault "$corner model carries no estimate mark"
  }
  puts "handoff_check: liberty $corner [llength $ports] ports, [expr {[llength $lef_names] - $missing}] of [llength $lef_names] abstract pins, estimate mark [expr {$marked ? "present" : "missing"}]"
}

# ============================================================================
# Pin table for the integration notes
# ============================================================================

# Each layer of an edge is listed on its own, from north to south. Runs of
# pins are merged into one row: bits of one bus in falling order, or
# scan_out and scan_in pairs of falling chain number.
proc parse {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name -1]
}

proc direction {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
}

set rows {}
foreach edge {west east} {
  foreach layer [lsort -unique [lmap pin $order($edge) {lindex $pin 2}]] {
    set pins [lsearch -all -inline -exact -index 2 $order($edge) $layer]
    set index 0
    while {$index < [llength $pins]} {
      lassign [lindex $pins $index] top name
      lassign [parse $name] bus bit
      lassign [parse [lindex $pins [expr {$index + 1}] 1]] next_bus next_bit
      if {$bus eq "scan_out" && $next_bus eq "scan_in" && $next_bit == $bit} {
        set step 2
        set label "scan_out\[%d:%d\], scan_in\[%d:%d\] in pairs"
        set dir "out, in"
      } else {
        set step 1
        set label [expr {$bit < 0 ? $name : "$bus\[%d:%d\]"}]
        set dir [direction $name]
      }
      set last $index
      while {$bit >= 0} {
        set following [expr {$last + $step}]
        if {$following >= [llength $pins]} break
        lassign [lindex $pins $following] - following_name following_layer
        lassign [parse $following_name] following_bus following_bit
        lassign [parse [lindex $pins $last 1]] - last_bit
        if {$following_bus ne $bus || $following_bit != $last_bit - 1 || $following_layer ne $layer} break
        if {$step == 2 && [lindex $pins [expr {$following + 1}] 1] ne "scan_in\[$following_bit\]"} break
        set last $following
      }
      lassign [parse [lindex $pins $last 1]] - last_bit
      set count [expr {$last - $index + $step}]
      set bottom [lindex $pins [expr {$last + $step - 1}] 0]
      if {$step == 2} {
        set label [format $label $bit $last_bit $bit $last_bit]
      } elseif {$bit >= 0} {
        set label [expr {$bit == $last_bit ? $name : [format $label $bit $last_bit]}]
      }
      lappend rows [list $edge $layer $label $dir $count [microns [expr {$top / 2}]] [microns [expr {$bottom / 2}]]]
      set index [expr {$last + $step}]
    }
  }
}

set widths {4 5 40 7 5 8 8}
set titles {Edge Layer {Pins, north to south} Dir Count {Top y} {Bottom y}}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}
set table [open $::env(HANDOFF_PIN_TABLE) w]
puts $table ".. Generated by scripts/handoff_check.tcl (make handoff) from the routed"
puts $table ".. database and its LEF abstract. Do not edit.\n"
puts $table $rule
puts $table [row $widths $titles]
puts $table $rule
foreach values $rows {
  puts $table [row $widths $values]
}
puts $table $rule
close $table
puts "handoff_check: pin table [llength $rows] rows"

if {$faults} {
  puts "handoff_check: $faults faults"
  puts "handoff_check: FAIL"
  exit 1
}
puts "handoff_check: PASS"
