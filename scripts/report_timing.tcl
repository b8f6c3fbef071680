# ============================================================================
# report_timing.tcl : placed timing and worst paths by unit
# ============================================================================

set project [file dirname [file dirname [file normalize [info script]]]]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FLOW_DATABASE)
read_sdc $project/constraints/fba_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unit of a register pin: the first level of its name, with the generate
# index of banks and logs kept, or port for a top-level port
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] < 0} {
    return port
  }
  if {[regexp {^(g_bank\[[0-9]+\]|g_log\[[0-9]+\]|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Register or port name without its bit index and the cell suffix from
# synthesis
proc register_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[string first / $name] >= 0} {
    set name [file dirname $name]
  }
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  while {[regsub {\[[0-9]+\]$} $name {} name]} {}
  return $name
}

# ============================================================================
# Summary
# ============================================================================

set corner [lindex $::env(CORNERS) 0]
puts [format "report_timing: setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints (%s corner)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] $corner]
puts [format "report_timing: hold  WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]

report_checks -path_delay max -corner $corner -fields {fanout cap slew} -digits 1 -format full_clock_expanded

# ============================================================================
# Worst paths by register pair
# ============================================================================

# One row per pair of start and end registers (bits folded), from the 5000
# worst endpoints, with the worst slack, the logic depth of that path and
# the number of endpoints in the pair, then the same by pair of units.
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $paths {
  set slack [get_property $path_end slack]
  if {$slack >= 0} break
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  set key [list [register_of $start] [register_of $end]]
  if {![dict exists $rows $key]} {
    dict set rows $key [list $slack [expr {$depth - 1}] 0 [unit_of $start] [unit_of $end]]
  }
  dict set rows $key [lreplace [dict get $rows $key] 2 2 [expr {[lindex [dict get $rows $key] 2] + 1}]]
}

set units {}
dict for {key row} $rows {
  lassign $row slack depth count from to
  set pair [list $from $to]
  if {![dict exists $units $pair]} {
    dict set units $pair [list $slack 0]
  }
  dict set units $pair [list [expr {min($slack, [lindex [dict get $units $pair] 0])}] \
    [expr {[lindex [dict get $units $pair] 1] + $count}]]
}

puts [format "report_timing: %9s %6s  %-14s %s" slack ends "from unit" "to unit"]
foreach {pair row} [lsort -stride 2 -index {1 0} -real $units] {
  puts [format "report_timing: %9.1f %6d  %-14s %s" {*}$row {*}$pair]
}

puts [format "report_timing: %9s %6s %6s  %s" slack depth ends "start register -> end register"]
foreach {key row} [lrange [lsort -stride 2 -index {1 0} -real $rows] 0 79] {
  lassign $row slack depth count from to
  puts [format "report_timing: %9.1f %6d %6d  %s -> %s" $slack $depth $count {*}$key]
}
puts "report_timing: DONE"
