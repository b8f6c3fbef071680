# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Targets
set target_aspect      4.0
set target_aspect_tol  0.05
set max_density        65.0
set pin_keepout        3.0
set chains             64
set max_chain          400
set signal_layers      {M2 M3 M4 M5 M6 M7}
set supply_layers      {M1 M2 M7 M8 M9}
set pin_layers         {M4 M6}
set macro_orients      {R0 MY}

read_db $::env(FLOW_DATABASE)
if {[info exists ::env(FLOW_DAMAGE)]} {
  source $::env(FLOW_DAMAGE)
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc result {ok item detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "check_floorplan: %-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect      [expr {$core_width / $core_height}]
result [expr {abs($aspect / $target_aspect - 1) <= $target_aspect_tol}] outline \
  [format "core %.3f x %.3f um, aspect %.2f:1" $core_width $core_height $aspect]

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set density   [expr {100 * $cell_area / ($core_area - $macro_area)}]
result [expr {$density <= $max_density}] density \
  [format "cells %.0f um2 over %.0f um2 free, %.1f%% (at most %.0f%%), utilization %.1f%%" \
    $cell_area [expr {$core_area - $macro_area}] $density $max_density \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 22}] macro_count "[llength $macros] macros"

set bad_orient {}
set loose      {}
set outside    {}
set not_flush  {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orients} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend loose $name
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  set master_name [[$inst getMaster] getName]
  set on_south [expr {[$box yMin] == [$core yMin]}]
  set on_north [expr {[$box yMax] == [$core yMax]}]
  if {($master_name eq "fakeram_256x64" && !($on_south || $on_north)) || ($master_name eq "fakeram7_256x256" && !$on_south)} {
    lappend not_flush $name
  }
}
result [expr {![llength $bad_orient]}] macro_orient "orientations outside $macro_orients: [llength $bad_orient] [lrange $bad_orient 0 2]"
result [expr {![llength $loose]}] macro_fixed "not fixed: [llength $loose] [lrange $loose 0 2]"
result [expr {![llength $outside]}] macro_inside "outside the core: [llength $outside] [lrange $outside 0 2]"
result [expr {![llength $not_flush]}] macro_flush "banks off the north and south edges, logs off the south edge: [llength $not_flush] [lrange $not_flush 0 2]"

# Banks 0 to 7 west of banks 8 to 15, every log east of every bank
set west_banks_x 0
set east_banks_x 1e12
set logs_x       1e12
foreach inst $macros {
  set x [[$inst getBBox] xMin]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    if {$bank < 8} {
      set west_banks_x [expr {max($west_banks_x, $x)}]
    } else {
      set east_banks_x [expr {min($east_banks_x, $x)}]
    }
  } elseif {[string match *g_log* [$inst getName]]} {
    set logs_x [expr {min($logs_x, $x)}]
  }
}
result [expr {$west_banks_x < $east_banks_x && $east_banks_x < $logs_x}] macro_order "banks 0-7, banks 8-15, logs from west to east"

# ============================================================================
# Keep-outs
# ============================================================================

# A soft blockage covers the pin edge of every macro, and no row runs
# under a macro.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set uncovered {}
foreach inst $macros {
  set box [$inst getBBox]
  set edge_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach keepout $soft {
    set touches [expr {[$keepout xMin] == $edge_x || [$keepout xMax] == $edge_x}]
    set wide    [expr {abs([microns [$keepout getDX]] - $pin_keepout) < 0.01}]
    set covers  [expr {[$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]}]
    if {$touches && $wide && $covers} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend uncovered [$inst getName]
  }
}
result [expr {![llength $uncovered]}] pin_keepout "macros without a $pin_keepout um keep-out at their pins: [llength $uncovered] [lrange $uncovered 0 2]"

set covered_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr covered_rows
    }
  }
}
result [expr {$covered_rows == 0}] row_halo "rows under macros: $covered_rows"

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    set side [expr {$chain < 32 ? "west" : "east"}]
  } elseif {[regexp {^(ord_|ack_|rst_n$|clk$|scan_en$)} $name]} {
    set side west
  } elseif {[regexp {^(fill_|res_)} $name]} {
    set side east
  } else {
    lappend misplaced "$name has no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
      set layer [[$box getTechLayer] getName]
      if {([$box xMin] != $x && [$box xMax] != $x) || $layer ni $pin_layers} {
        lappend misplaced "$name not on the $side edge in [join $pin_layers /]"
      }
    }
  }
}
result [expr {![llength $misplaced]}] pin_sides "misplaced ports: [llength $misplaced] [lrange $misplaced 0 1]"

# ============================================================================
# Scan chains
# ============================================================================

# Loads of a net, looking through buffers, as pairs of kind and object
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

set in_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set closed 0
  while {$net ne "NULL" && $length <= 2 * $max_chain} {
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "bterm" && [$object getName] eq "scan_out\[$chain\]"} {
        set closed 1
      } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {$closed || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set in_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$closed} {
    lappend chain_faults "chain $chain breaks after $length flops"
  }
  lappend lengths $length
}

set flops 0
set missing 0
set disabled 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [loads_through_buffers $scan_enable] {
  lassign $load kind object
  if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE"} {
    dict set enabled [[$object getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $in_chain [$inst getName]]} {
    incr missing
  }
  if {![dict exists $enabled [$inst getName]]} {
    incr disabled
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {![llength $chain_faults]}] chains "$chains chains traced, faults: [llength $chain_faults] [lrange $chain_faults 0 1]"
result [expr {$longest <= $max_chain}] chain_length "flops per chain $shortest to $longest (at most $max_chain)"
result [expr {$missing == 0 && $flops > 0}] chain_cover "$flops scan flops, $missing outside every chain"
result [expr {$disabled == 0}] scan_enable "scan flops whose SE is not on scan_en: $disabled"

# ============================================================================
# Layers
# ============================================================================

set layer_faults {}
if {$::env(MIN_ROUTING_LAYER) ne [lindex $signal_layers 0] || $::env(MAX_ROUTING_LAYER) ne [lindex $signal_layers end]} {
  lappend layer_faults "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  if {$signal} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set off_layer ""
    $path_iterator begin $wire
    while {$off_layer eq "" && [$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
          set off_layer [[$shape getTechLayer] getName]
          break
        }
      }
    }
    if {$off_layer ne ""} {
      lappend layer_faults "[$net getName] on $off_layer"
    }
    continue
  }
  # Stacks leave short landing pads on the layers between
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in $supply_layers} continue
      if {[microns [expr {max([$shape getDX], [$shape getDY])}]] > 2.0} {
        lappend layer_faults "[$net getName] strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
result [expr {![llength $layer_faults]}] layers "signals on [join $signal_layers /], supplies on [join $supply_layers /]: [llength $layer_faults] [lrange $layer_faults 0 1]"

puts "check_floorplan: [expr {$failed ? "FAIL" : "PASS"}]"
