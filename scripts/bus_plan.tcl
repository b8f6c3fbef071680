# ============================================================================
# bus_plan.tcl : stages, layers, lengths and slack of the wide buses
# ============================================================================

set project  [file dirname [file dirname [file normalize [info script]]]]
set database $::env(FLOW_DATABASE)
set output   $::env(BUS_PLAN_FILE)
set corner   [lindex $::env(CORNERS) 0]

proc fail {message} {
  puts "bus_plan: $message"
  puts "bus_plan: FAIL"
  exit 1
}

define_corners {*}$::env(CORNERS)
foreach corner_name $::env(CORNERS) {
  foreach library $::env([string toupper $corner_name]_LIB_FILES) {
    read_liberty -corner $corner_name $library
  }
}
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
if {[info exists ::env(FLOW_DAMAGE)]} {
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]

# ============================================================================
# Constraints and parasitics
# ============================================================================

# A routed database has its clock tree and is timed on the flow's own
# extraction, which lies beside it. A placed one gets placement estimates
# and half-perimeter lengths.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $project/constraints/fba_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set spef [file rootname $database].spef
  if {![file exists $spef]} {
    fail "routed database without its extraction $spef"
  }
  read_spef -corner $corner $spef
  set source_note "the routed database with the flow's extracted parasitics"
} else {
  estimate_parasitics -placement
  set source_note "the placed database. Lengths are half-perimeter estimates at placement, no layers are assigned yet and slack rests on placement parasitics"
}

# ============================================================================
# Stages
# ============================================================================

# Each stage runs from a launch station to a capture station. Stations are
# found by regular expressions on the full names of registers (cell) or of
# top-level ports (port), as synthesis named them from the RTL. The close
# descriptor is read from the per-instrument flops, so its stage holds their
# 64-way read multiplexers, and each gather half reaches every lane of the
# gather station through the lane rotation.
set stages {
  {"Order input"      "West pins to skid buffer"           port {ord_data.*}
                                                            cell {u_ingress\.skid_entry\[.*}}
  {"Close descriptor" "Sequencer to uncross slots"         cell {(u_ingress|u_timer)\..*}
                                                            cell {u_uncross\.slot(_base|_total)?\[.*}}
  {"Gather, west"     "Banks 0 to 7 to gather station"     cell {g_bank\[[0-7]\]\.u_bank\.rd_data\[.*}
                                                            cell {u_uncross\.gather_word\[.*}}
  {"Gather, east"     "Banks 8 to 15 to gather station"    cell {g_bank\[([89]|1[0-5])\]\.u_bank\.rd_data\[.*}
                                                            cell {u_uncross\.gather_word\[.*}}
  {"Log append"       "P2 register to log append queues"   cell {u_ingress\..*}
                                                            cell {g_log\[[0-3]\]\.u_log\.queue_entry\[.*}}
  {"Outcome"          "Format register to outcome queue"   cell {u_uncross\.out_record\[.*}
                                                            cell {u_alloc\.queue\[.*}}
  {"Log read"         "Log 0 output register to beats"     cell {g_log\[0\]\.u_log\.rd_data\[.*}
                                                            cell {u_alloc\.buffer\[.*}}
  {"Log read"         "Log 1 output register to beats"     cell {g_log\[1\]\.u_log\.rd_data\[.*}
                                                            cell {u_alloc\.buffer\[.*}}
  {"Log read"         "Log 2 output register to beats"     cell {g_log\[2\]\.u_log\.rd_data\[.*}
                                                            cell {u_alloc\.buffer\[.*}}
  {"Log read"         "Log 3 output register to beats"     cell {g_log\[3\]\.u_log\.rd_data\[.*}
                                                            cell {u_alloc\.buffer\[.*}}
  {"Fill"             "Allocation to fill queue"           cell {u_alloc\.fill_record\[.*}
                                                            cell {u_egress\.fill_entry\[.*}}
  {"Fill"             "Fill queue to east port register"   cell {u_egress\.fill_entry\[.*}
                                                            cell {u_egress\.fill_data\[.*}}
  {"Fill"             "East port register to pins"         cell {u_egress\.fill_data\[.*}
                                                            port {fill_data.*}}
}

proc station {kind pattern} {
  if {$kind eq "port"} {
    return [get_ports -quiet -regexp $pattern]
  }
  return [get_cells -quiet -regexp $pattern]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Half-perimeter of a net's pins, for a database without wires
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

set rows {}
foreach stage $stages {
  lassign $stage bus name launch_kind launch_pattern capture_kind capture_pattern
  set launch  [station $launch_kind $launch_pattern]
  set capture [station $capture_kind $capture_pattern]
  if {![llength $launch] || ![llength $capture]} {
    fail "$bus, $name: [llength $launch] launch and [llength $capture] capture objects found"
  }

  # Capture pins, then the nets between the stations: the fan-in of the
  # capture pins that also lies in the fan-out of the launch station
  if {$capture_kind eq "port"} {
    set capture_pins $capture
  } else {
    set capture_pins [get_pins -of_objects $capture -filter "lib_pin_name == D"]
  }
  set capture_names {}
  foreach pin $capture_pins {
    dict set capture_names [get_full_name $pin] 1
  }
  set fanin {}
  foreach pin [get_fanin -to $capture_pins -flat -trace_arcs timing] {
    dict set fanin [get_full_name $pin] 1
  }
  if {$launch_kind eq "port"} {
    set launch_pins $launch
  } else {
    set launch_pins {}
    foreach pin [get_pins -of_objects $launch -filter "direction == output"] {
      if {[dict exists $fanin [get_full_name $pin]]} {
        lappend launch_pins $pin
      }
    }
  }
  if {![llength $launch_pins]} {
    fail "$bus, $name: no launch output reaches the capture station"
  }
  set nets {}
  set ends 0
  foreach pin [get_fanout -from $launch_pins -flat -trace_arcs timing] {
    if {[dict exists $fanin [get_full_name $pin]]} {
      if {[dict exists $capture_names [get_full_name $pin]]} {
        incr ends
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }

  # Lengths and layers
  set lengths {}
  set layer_length {}
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {$routed} {
      set wire [$db_net getWire]
      set length 0.0
      if {$wire eq "NULL"} {
        fail "$bus, $name: net [$db_net getName] has no wire"
      } else {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
          while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set segment [microns [expr {max([$shape getDX], [$shape getDY])}]]
            set layer   [[$shape getTechLayer] getName]
            if {![dict exists $layer_length $layer]} {
              dict set layer_length $layer 0.0
            }
            dict set layer_length $layer [expr {[dict get $layer_length $layer] + $segment}]
            set length [expr {$length + $segment}]
          }
        }
      }
    } else {
      set length [net_span $db_net]
    }
    lappend lengths $length
  }
  if {![llength $lengths]} {
    fail "$bus, $name: no net found between the stations"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean    [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$lengths]] / [llength $lengths]}]

  if {$routed} {
    set total [::tcl::mathop::+ 0.0 {*}[dict values $layer_length]]
    set layers {}
    foreach {layer length} [lsort -stride 2 -index 0 $layer_length] {
      if {$total > 0 && $length / $total >= 0.01} {
        lappend layers [format "%s %.0f%%" $layer [expr {100 * $length / $total}]]
      }
    }
    set layers [join $layers ", "]
  } else {
    set layers "not routed"
  }

  # Worst setup slack at the slow corner between the stations
  set paths [find_timing_paths -from $launch -to $capture_pins -path_delay max -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$bus, $name: no timed path between the stations"
  }
  set slack [get_property [lindex $paths 0] slack]

  lappend rows [list $bus $name $ends [dict size $nets] $layers $longest $mean $slack]
  puts [format "bus_plan: %-16s %-36s %5d ends %6d nets  longest %7.1f um  mean %6.1f um  slack %7.1f ps  %s" \
    $bus $name $ends [dict size $nets] $longest $mean $slack $layers]
}

# ============================================================================
# Table
# ============================================================================

set header {Bus Stage Ends Nets Layers {Longest (um)} {Mean (um)} {Slack (ps)}}
set cells  [list $header]
foreach row $rows {
  lassign $row bus name ends net_count layers longest mean slack
  lappend cells [list $bus $name $ends $net_count $layers [format %.1f $longest] [format %.1f $mean] [format %.1f $slack]]
}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width 0
  foreach line $cells {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set note "The wide buses of the slice were measured by scripts/bus_plan.tcl on\
  [file tail $database], $source_note. Setup slack is the worst between the\
  two stations at the $corner corner. Ends counts the capture pins that the\
  launch station reaches, and nets counts every net between the stations.\
  The stages are given in the following table."
set file [open $output w]
puts $file ".. Generated by scripts/bus_plan.tcl from [file tail $database]. Do not edit."
puts $file ""
set line ""
foreach word [regexp -all -inline {\S+} $note] {
  if {[string length "$line $word"] > 76} {
    puts $file $line
    set line $word
  } else {
    set line [string trim "$line $word"]
  }
}
puts $file $line
puts $file ""
puts $file $rule
set first 1
foreach line $cells {
  set text {}
  foreach value $line width $widths {
    lappend text [format "%-*s" $width $value]
  }
  puts $file [string trimright [join $text "  "]]
  if {$first} {
    puts $file $rule
    set first 0
  }
}
puts $file $rule
close $file

puts "bus_plan: [llength $rows] stages written to $output"
puts "bus_plan: DONE"
