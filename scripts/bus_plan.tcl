# ============================================================================
# bus_plan.tcl : stages, layers, lengths and slack of the wide buses
# ============================================================================

set project  [file dirname [file dirname [file normalize [info script]]]]
set database $::env(FLOW_DATABASE)
set corner   $::env(MEASURE_CORNER)
set spef     $::env(MEASURE_SPEF)
set output   $::env(BUS_PLAN_ROWS)

proc fail {message} {
  puts "bus_plan: $message"
  puts "bus_plan: FAIL"
  exit 1
}

# One corner per session: setup at SS, hold at FF
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set check     [dict get {SS max FF min} $corner]
define_corners $corner
foreach library $::env($libraries) {
  read_liberty -corner $corner $library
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

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$database has no routed wires"
}
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
set ::clock_tree_built 1
read_sdc $project/constraints/fba_slice_func.sdc
read_spef -corner $corner $spef

# ============================================================================
# Stages
# ============================================================================

# Each stage runs from a launch station to a capture station. Stations are
# found by regular expressions on the full names of registers and macros
# (cell) or of top-level ports (port), as synthesis named them from the RTL.
# A capture cell is taken at its D pins, or at the write data of a macro.
# The close register is loaded from the per-instrument flops, so its stage
# holds their 64-way read multiplexers, and each gather half reaches every
# lane of the gather station through the lane rotation.
set stages {
  {"Order input"      "West pins to skid buffer"            port {ord_data.*}
                                                             cell {u_ingress\.skid_entry\[.*}}
  {"Order input"      "Skid buffer to P1"                   cell {u_ingress\.skid_entry\[.*}
                                                             cell {u_ingress\.p1_(packet|payload|opcode|instrument)\[.*}}
  {"Order input"      "P1 to P2"                            cell {u_ingress\.p1_.*}
                                                             cell {u_ingress\.p2_.*}}
  {"Order input"      "P2 to append register"               cell {u_ingress\.p2_.*}
                                                             cell {u_ingress\.app_.*}}
  {"Log append"       "Append register to append queues"    cell {u_ingress\.app_.*}
                                                             cell {g_log\[[0-3]\]\.u_log\.(queue_entry|g_entry|head)[\[.].*}}
  {"Log append"       "Append queues to combining registers" cell {g_log\[[0-3]\]\.u_log\.(queue_entry|g_entry|head)[\[.].*}
                                                             cell {g_log\[[0-3]\]\.u_log\.combine_word\[.*}}
  {"Log append"       "Combining registers to log macros"   cell {g_log\[[0-3]\]\.u_log\.combine_word\[.*}
                                                             cell {g_log\[[0-3]\]\.u_log\.u_sram\.u_macro}}
  {"Close descriptor" "Instrument flops to close register"  cell {(u_ingress|u_timer|u_table_even|u_table_odd)\..*}
                                                             cell {u_ingress\.close_(instrument|stamp|reference|total_buy|batch|head|tail|base)\[.*}}
  {"Close descriptor" "Close register to uncross slots"     cell {u_ingress\.close_(instrument|stamp|reference|total_buy|batch|head|tail|base)\[.*}
                                                             cell {u_uncross\.slot(_base|_total)?\[.*}}
  {"Timer control"    "Instrument flags to timer"           cell {u_ingress\.instrument_(enabled|blocked)\[.*}
                                                             cell {u_timer\..*}}
  {"Gather, west"     "Banks 0 to 7 to gather station"      cell {g_bank\[[0-7]\]\.u_bank\.rd_data\[.*}
                                                             cell {u_uncross\.gather_word\[.*}}
  {"Gather, east"     "Banks 8 to 15 to gather station"     cell {g_bank\[([89]|1[0-5])\]\.u_bank\.rd_data\[.*}
                                                             cell {u_uncross\.gather_word\[.*}}
  {"Gather"           "Gather station to uncross lanes"     cell {u_uncross\.gather_word\[.*}
                                                             cell {u_uncross\.quad_prefix\[.*}}
  {"Outcome"          "Format register to outcome queue"    cell {u_uncross\.out_record\[.*}
                                                             cell {u_alloc\.queue\[.*}}
  {"Outcome"          "Outcome queue to allocation"         cell {u_alloc\.queue\[.*}
                                                             cell {u_alloc\.(fill_record|remainder_buy|remainder_sell|g_remainder|buy_sum|sell_sum|buy_carry|sell_carry|read_flight)[\[.].*}}
  {"Log read 0"       "Log 0 macro to output register"      cell {g_log\[0\]\.u_log\.u_sram\.u_macro}
                                                             cell {g_log\[0\]\.u_log\.rd_data\[.*}}
  {"Log read 0"       "Log 0 output register to beats"      cell {g_log\[0\]\.u_log\.rd_data\[.*}
                                                             cell {u_alloc\.buffer\[.*}}
  {"Log read 1"       "Log 1 macro to output register"      cell {g_log\[1\]\.u_log\.u_sram\.u_macro}
                                                             cell {g_log\[1\]\.u_log\.rd_data\[.*}}
  {"Log read 1"       "Log 1 output register to beats"      cell {g_log\[1\]\.u_log\.rd_data\[.*}
                                                             cell {u_alloc\.buffer\[.*}}
  {"Log read 2"       "Log 2 macro to output register"      cell {g_log\[2\]\.u_log\.u_sram\.u_macro}
                                                             cell {g_log\[2\]\.u_log\.rd_data\[.*}}
  {"Log read 2"       "Log 2 output register to beats"      cell {g_log\[2\]\.u_log\.rd_data\[.*}
                                                             cell {u_alloc\.buffer\[.*}}
  {"Log read 3"       "Log 3 macro to output register"      cell {g_log\[3\]\.u_log\.u_sram\.u_macro}
                                                             cell {g_log\[3\]\.u_log\.rd_data\[.*}}
  {"Log read 3"       "Log 3 output register to beats"      cell {g_log\[3\]\.u_log\.rd_data\[.*}
                                                             cell {u_alloc\.buffer\[.*}}
  {"Fill"             "Allocation to fill queue"            cell {u_alloc\.fill_record\[.*}
                                                             cell {u_egress\.fill_entry\[.*}}
  {"Fill"             "Fill queue to east port register"    cell {u_egress\.fill_entry\[.*}
                                                             cell {u_egress\.fill_data\[.*}}
  {"Fill"             "East port register to pins"          cell {u_egress\.fill_data\[.*}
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

# Every station is looked up before any is measured, so that a missing one
# stops the session early
set found {}
foreach stage $stages {
  lassign $stage bus name launch_kind launch_pattern capture_kind capture_pattern
  set launch  [station $launch_kind $launch_pattern]
  set capture [station $capture_kind $capture_pattern]
  if {![llength $launch] || ![llength $capture]} {
    fail "$bus, $name: [llength $launch] launch and [llength $capture] capture objects found"
  }
  lappend found [list $launch $capture]
}

set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

set rows [open $output w]
foreach stage $stages objects $found {
  lassign $stage bus name launch_kind launch_pattern capture_kind capture_pattern
  lassign $objects launch capture

  # Capture pins, then the nets between the stations: the fan-in of the
  # capture pins that also lies in the fan-out of the launch station
  if {$capture_kind eq "port"} {
    set capture_pins $capture
  } else {
    set capture_pins [get_pins -of_objects $capture -filter "lib_pin_name == D"]
    foreach pin [get_pins -of_objects $capture -filter "direction == input"] {
      if {[string match {wd_in*} [get_property $pin lib_pin_name]]} {
        lappend capture_pins $pin
      }
    }
  }
  if {![llength $capture_pins]} {
    fail "$bus, $name: no data pin at the capture station"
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
    set launch_pins {}
    foreach port $launch {
      if {[dict exists $fanin [get_full_name $port]]} {
        lappend launch_pins $port
      }
    }
    set launch_from $launch_pins
  } else {
    set launch_pins {}
    set launch_cells {}
    foreach pin [get_pins -of_objects $launch -filter "direction == output"] {
      if {[dict exists $fanin [get_full_name $pin]]} {
        lappend launch_pins $pin
        dict set launch_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set launch_from [get_cells [dict keys $launch_cells]]
  }
  if {![llength $launch_pins]} {
    fail "$bus, $name: no launch output reaches the capture station"
  }

  # Worst slack between the stations at this session's corner
  set paths [find_timing_paths -from $launch_from -to $capture_pins -path_delay $check -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$bus, $name: no timed path between the stations"
  }
  set slack [get_property [lindex $paths 0] slack]

  # Lengths and layers come from the wires, so they are measured once, in
  # the SS session
  if {$corner ne "SS"} {
    puts $rows [join [list $bus $name $slack] "\t"]
    puts [format "bus_plan: %-16s %-38s hold %7.1f ps at %s" $bus $name $slack $corner]
    continue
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

  set lengths {}
  set layer_length {}
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fail "$bus, $name: net [$db_net getName] has no wire"
    }
    set length 0.0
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
    lappend lengths $length
  }
  if {![llength $lengths]} {
    fail "$bus, $name: no net found between the stations"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean    [expr {[::tcl::mathop::+ 0.0 {*}$lengths] / [llength $lengths]}]

  set total [::tcl::mathop::+ 0.0 {*}[dict values $layer_length]]
  set layers {}
  foreach {layer length} [lsort -stride 2 -index 0 $layer_length] {
    if {$total > 0 && $length / $total >= 0.01} {
      lappend layers [format "%s %.0f%%" $layer [expr {100 * $length / $total}]]
    }
  }
  set layers [join $layers ", "]

  puts $rows [join [list $bus $name $ends [dict size $nets] $layers \
    [format %.1f $longest] [format %.1f $mean] $slack] "\t"]
  puts [format "bus_plan: %-16s %-38s %5d ends %6d nets  longest %7.1f um  mean %6.1f um  setup %7.1f ps at %s  %s" \
    $bus $name $ends [dict size $nets] $longest $mean $slack $corner $layers]
}
close $rows

puts "bus_plan: [llength $stages] stages at $corner written to $output"
puts "bus_plan: DONE"
