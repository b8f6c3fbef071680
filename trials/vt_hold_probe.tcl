# ============================================================================
# vt_hold_probe.tcl : Vt swap for setup and for hold on a routed database
# ============================================================================
# Trial, outside the flow. Reads 6_final.odb and 6_final.spef of the folder
# PROBE_RESULTS with the functional constraints. It first swaps cells of the
# worst setup paths to SLVT as flow/eco_vt.tcl does, then, on each hold path
# below the hold target, swaps the data-path cell with the most setup slack
# at its output (at least the setup guard) to its RVT twin, which is slower,
# in rounds, reading the extraction again after each batch. It prints the
# timing in functional and shift mode before and after. It writes no
# database. Run with ORFS's 'run' target and FLOW_VARIANT=eco_vt
# (runs/2026-12-27_route14.rst, section 6).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::r $::env(PROBE_RESULTS)
read_db $::r/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
proc parasitics {} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::r/6_final.spef }
}
parasitics
proc func {} { set ::clock_tree_built 1; source $::env(CLOCK_TREE_SDC) }
proc shift {} { source $::env(SHIFT_SDC); unset_case_analysis [get_ports scan_en] }
proc summary {label} {
  puts [format "probe: %-8s setup WNS %.1f ps, TNS %.1f ps, %d violating; hold WNS %.1f ps, %d violating" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
set setup_margin 10.0
set hold_target  2.0
set setup_guard  40.0
func
summary before

# Setup: as flow/eco_vt.tcl, without its hold floor
set done {}
for {set round 0} {$round < 20} {incr round} {
  set picks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
    set best ""; set best_delay -1; set prev ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $prev ne ""} {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] && ![regexp {DFF|^SDF|^ICG|^DLL} $master]
            && ![string match *clk* $name] && ![dict exists $done $name]
            && [expr {$arrival - $prev}] > $best_delay} {
          set best $inst; set best_delay [expr {$arrival - $prev}]
        }
      }
      set prev $arrival
    }
    if {$best ne ""} {
      dict set done [get_full_name $best] 1
      lappend picks $best
    }
  }
  if {![llength $picks]} break
  foreach inst $picks {
    regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $inst ref_name] -> base
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  }
  parasitics
  summary "setup$round"
}
puts "probe: [dict size $done] cells swapped to SLVT"

# Hold: the data-path cell with the most setup slack at its output goes to
# RVT
set slowed {}
for {set round 0} {$round < 20} {incr round} {
  set picks {}
  # A slack query updates the timing and frees the paths found, so every
  # path's output pins are collected first.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_target] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend pins $pin }
    }
    lappend candidates $pins
  }
  foreach pins $candidates {
    set best ""; set best_slack $setup_guard
    foreach pin $pins {
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] != 1} continue
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base] || [regexp {DFF|^SDF|^ICG|^DLL} $master]
          || [string match *clk* $name] || [dict exists $slowed $name]} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} {
        set best $inst; set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set slowed [get_full_name $best] [get_property $best ref_name]
      lappend picks $best
    }
  }
  if {![llength $picks]} break
  foreach inst $picks {
    regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $inst ref_name] -> base
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_R] 0]
    puts "probe: slow [get_full_name $inst] [dict get $slowed [get_full_name $inst]] -> ${base}_ASAP7_75t_R"
  }
  parasitics
  summary "hold$round"
}
puts "probe: [dict size $slowed] cells swapped to RVT for hold"
summary after
shift
summary shift
puts "probe: DONE"
