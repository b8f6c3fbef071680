# ============================================================================
# handoff_abstract.tcl : LEF abstract of the slice with its pin order
# ============================================================================

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# ============================================================================
# Signal pins by edge
# ============================================================================

# West edge first, then east, each from north to south. A pin off both side
# edges stops the abstract, because the north and south edges abut sibling
# slices.
set pins(west) {}
set pins(east) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    utl::error FLW 970 "handoff_abstract: [$bterm getName] is on neither side edge"
  }
  lappend pins($edge) [list [expr {[$box yMin] + [$box yMax]}] $bterm]
}

set lef [open $::env(HANDOFF_DIR)/fba_slice.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO fba_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN fba_slice 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]

set count 0
foreach edge {west east} {
  foreach pin [lsort -integer -decreasing -index 0 $pins($edge)] {
    set bterm [lindex $pin 1]
    set name  [$bterm getName]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [expr {[$bterm getSigType] eq "CLOCK" || $name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        [rect $box]"
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
    incr count
  }
}

# ============================================================================
# Supply pins
# ============================================================================

# The M9 straps are the supply pins. The M8 straps that join them go into
# the obstructions, so that no chip wire on M8 crosses them.
set straps {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 971 "handoff_abstract: no supply pin $net_name"
  }
  puts $lef "  PIN $net_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
    }
  }
  puts $lef "    END"
  puts $lef "  END $net_name"
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [rect $box]
      }
    }
  }
}

# ============================================================================
# Obstructions
# ============================================================================

# Every routing layer is taken in full. The side-edge pins lie inside the
# obstruction, as in the abstracts that OpenROAD writes itself.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M8 ;"
foreach strap $straps {
  puts $lef "      $strap"
}
puts $lef "  END"
puts $lef "END fba_slice\n\nEND LIBRARY"
close $lef

puts "handoff_abstract: [llength $pins(west)] west and [llength $pins(east)] east pins, [llength $straps] M8 straps in the obstructions"
puts "handoff_abstract: DONE"
