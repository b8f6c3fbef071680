# ============================================================================
# vt_swap_probe.tcl : Vt swap on the worst setup paths of a routed database
# ============================================================================
# Trial, outside the flow. Reads 6_final.odb and 6_final.spef of the folder
# PROBE_RESULTS with the functional constraints, then, in rounds, takes the
# worst path of each endpoint group with setup slack below the margin and
# swaps the data-path cell with the largest stage delay that has an SLVT
# twin of the same footprint, until no path is below the margin. It prints
# the timing before and after, in functional and in shift mode, and each
# swap. It writes no database. Run with ORFS's 'run' target, FLOW_VARIANT=eco
# (runs/2026-12-26_route12.rst, section 4).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set r $::env(PROBE_RESULTS)
read_db $r/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $r/6_final.spef }
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
proc summary {label} {
  puts [format "probe: %-8s setup WNS %.1f ps, TNS %.1f ps, %d violating; hold WNS %.1f ps, %d violating" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
summary before
set margin 10.0
set swapped {}
for {set round 0} {$round < 40} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    # the data-path cell with the largest delay that has an SL twin
    set best ""; set best_delay -1
    set prev_arr ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arr [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $prev_arr ne ""} {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] && ![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master] && ![string match *clk* [get_full_name $inst]]} {
          set d [expr {$arr - $prev_arr}]
          if {$d > $best_delay && [dict exists $swapped [get_full_name $inst]] == 0} { set best $inst; set best_delay $d; set best_base $base }
        }
      }
      set prev_arr $arr
    }
    if {$best ne ""} {
      set lc [get_lib_cells */${best_base}_ASAP7_75t_SL]
      if {[llength $lc]} {
        replace_cell $best [lindex $lc 0]
        dict set swapped [get_full_name $best] ${best_base}_ASAP7_75t_SL
        incr changed
      }
    }
  }
  summary "round$round"
  if {!$changed} break
}
puts "probe: [dict size $swapped] cells swapped to SLVT"
foreach {k v} $swapped { puts "probe: swap $k $v" }
summary after
source $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
summary shift
puts "probe: DONE"
