# ============================================================================
# clock_figures.tcl : insertion delay and skew of the built clock tree
# ============================================================================

set project  [file dirname [file dirname [file normalize [info script]]]]
set database $::env(FLOW_DATABASE)
set corner   $::env(MEASURE_CORNER)
set mode     $::env(MEASURE_MODE)
set spef     $::env(MEASURE_SPEF)

proc fail {message} {
  puts "clock_figures: $message"
  puts "clock_figures: FAIL"
  exit 1
}

# One corner and one mode per session
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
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
if {![file exists $spef]} {
  fail "no parasitics $spef"
}

# ============================================================================
# Figures of one mode
# ============================================================================

# Insertion delay is the clock arrival at a clock pin of a register or macro,
# early for the least and late for the greatest, with the derates of the
# constraints. Global skew is the largest setup skew between the clock pins
# of a timed path, as report_clock_skew gives it.
# Port registers are those that a path from an input port ends at or a path
# to an output port starts from.
proc measure {mode} {
  global corner
  set clock_pins [all_registers -clock_pins]
  set least {}
  set greatest {}
  foreach pin $clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    if {$least eq "" || $early < $least} {
      set least $early
      set least_pin [get_full_name $pin]
    }
    if {$greatest eq "" || $late > $greatest} {
      set greatest $late
      set greatest_pin [get_full_name $pin]
    }
    dict set arrival [get_full_name $pin] $late
  }
  if {$least eq ""} {
    fail "$mode $corner: no clock arrival at any of [llength $clock_pins] register clock pins"
  }
  puts [format "clock_figures: %s %s %d of %d clock pins clocked, least at %s, greatest at %s" \
    $mode $corner [dict size $arrival] [llength $clock_pins] $least_pin $greatest_pin]
  set unclocked {}
  foreach pin $clock_pins {
    if {![dict exists $arrival [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }

  sta::redirect_string_begin
  report_clock_skew -setup -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $text -> skew]} {
    fail "$mode $corner: no skew line in report_clock_skew"
  }

  set port_registers {}
  foreach pin [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] \
      [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    foreach cell_pin [get_pins -of_objects $cell] {
      set name [get_full_name $cell_pin]
      if {[dict exists $arrival $name]} {
        dict set port_registers $name [dict get $arrival $name]
      }
    }
  }
  if {![dict size $port_registers]} {
    fail "$mode $corner: no clocked port register"
  }
  set values [dict values $port_registers]
  set port_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  set deviation [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  puts [format "clock_figures: %s %s %d port registers, mean arrival %.1f ps, greatest deviation %.1f ps" \
    $mode $corner [dict size $port_registers] $mean $deviation]

  puts [format "clock_figures: %s %s insertion min %.1f ps max %.1f ps skew %.1f ps port_skew %.1f ps" \
    $mode $corner $least $greatest $skew $port_skew]

  # A clock pin without an arrival would drop out of the figures unseen
  if {[llength $unclocked]} {
    fail "$mode $corner: [llength $unclocked] clock pins have no clock arrival, such as [lindex $unclocked 0]"
  }
}

# ============================================================================
# Scan-enable tree
# ============================================================================

# Shift mode leaves scan_en free. Its insertion delay is the arrival at the
# SE pin of every scan flop and macro clock gate less the port's own
# arrival, early for the least and late for the greatest, over both edges,
# with the derates of the constraints and the port's driving cell. An SE pin
# that scan_en does not reach fails the figures.
proc scan_enable {corner} {
  # The port's own arrival is that of the first point of a path from it,
  # since get_property on a port's arrival crashes the timer.
  set port [get_ports scan_en]
  foreach side {min max} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      fail "shift $corner: no $side path from scan_en"
    }
    set slack($side) [get_property [lindex $paths 0] slack]
    set start($side) [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
  }
  set port_early $start(min)
  set port_late  $start(max)
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if {![llength $pins]} {
    fail "shift $corner: no SE pin"
  }
  set least {}
  set greatest {}
  set flops 0
  set gates 0
  set unreached {}
  foreach pin $pins {
    set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
    set late  [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unreached [get_full_name $pin]
      continue
    }
    set early [expr {$early - $port_early}]
    set late  [expr {$late - $port_late}]
    if {$least eq "" || $early < $least} {
      set least $early
      set least_pin [get_full_name $pin]
    }
    if {$greatest eq "" || $late > $greatest} {
      set greatest $late
      set greatest_pin [get_full_name $pin]
    }
    if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
    } else {
      incr flops
    }
  }
  if {[llength $unreached]} {
    fail "shift $corner: [llength $unreached] of [llength $pins] SE pins have no arrival from scan_en, such as [lindex $unreached 0]"
  }
  puts [format "clock_figures: shift %s scan_en reaches %d scan flops and %d clock gates, least at %s, greatest at %s" \
    $corner $flops $gates $least_pin $greatest_pin]

  puts [format "clock_figures: shift %s scan_en insertion min %.1f ps max %.1f ps setup slack %.1f ps hold slack %.1f ps" \
    $corner $least $greatest $slack(max) $slack(min)]
}

# ============================================================================
# Mode
# ============================================================================

set constraints $project/constraints/fba_slice_$mode.sdc
if {![file exists $constraints]} {
  fail "no constraints $constraints"
}
set ::clock_tree_built 1
read_sdc $constraints
read_spef -corner $corner $spef
measure $mode
if {$mode eq "shift"} {
  scan_enable $corner
}

puts "clock_figures: PASS"
