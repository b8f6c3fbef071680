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

  # Shift mode holds scan_en at 1, and a clock gate whose test enable is
  # held at 1 passes no rising edge in the timer, so the macro clock pins
  # behind the SRAM clock gates get no arrival. The gate's clock arc does not
  # depend on its enables, so those pins are measured with the case analysis
  # on scan_en lifted for this one query.
  if {$mode eq "shift" && [llength $unclocked]} {
    unset_case_analysis [get_ports scan_en]
    set still {}
    foreach name $unclocked {
      set pin   [get_pins $name]
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend still $name
        continue
      }
      set least    [expr {min($least, $early)}]
      set greatest [expr {max($greatest, $late)}]
    }
    set_case_analysis 1 [get_ports scan_en]
    puts [format "clock_figures: %s %s %d clock pins behind gates held open, measured with scan_en free" \
      $mode $corner [expr {[llength $unclocked] - [llength $still]}]]
    set unclocked $still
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

puts "clock_figures: PASS"
