# ============================================================================
# eco_vt.tcl : Vt swap on the worst setup paths of the routed ECO database
# ============================================================================

# The route after the ECO's repair rewires every net, so its setup slack
# lands a few ps either side of zero (route12: -0.9 ps on one endpoint). A
# cell swapped for its SLVT twin has the same footprint and pins, so this
# stage needs no new placement or wiring, and the final report then extracts
# the design again. In rounds, the worst path of each endpoint with setup
# slack below the margin gives up the data-path cell with the largest stage
# delay that has an SLVT twin; flops, clock gates and clock-tree cells keep
# their masters. A swap on a path whose hold slack then falls below the
# floor, in functional or in shift mode, is undone and that cell is not
# tried again. The floor is the hold margin of the flow, or the worst hold
# slack before the swaps where that lies lower, so no swap makes hold worse
# than the route left it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set ::eco_source $::env(ECO_SOURCE)
read_db $::eco_source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The extraction is read again after every batch of swaps: its nets and pins
# keep their names and wires, and the parasitics of the nets at a replaced
# cell are then sure to be the extracted ones.
proc eco_vt_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_source/6_final.spef
  }
}
eco_vt_parasitics

set ::setup_margin 10.0
set ::hold_margin  $::env(HOLD_SLACK_MARGIN)
set ::max_rounds   40

proc eco_vt_func {} {
  set ::clock_tree_built 1
  source $::env(CLOCK_TREE_SDC)
}

# Shift mode with scan_en free, as in the ECO's repair and at sign-off
proc eco_vt_shift {} {
  source $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
}

proc eco_vt_summary {label} {
  puts [format "eco_vt: %-8s setup WNS %.1f ps, TNS %.1f ps, %d violating; hold WNS %.1f ps, %d violating" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}

proc eco_vt_hold_wns {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

# The data-path cell of a path with the largest stage delay whose master has
# an SLVT twin, and which has not been swapped or barred
proc eco_vt_candidate {path} {
  set best ""
  set best_delay -1
  set prev_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $prev_arrival ne ""} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]
          && ![regexp {DFF|^SDF|^ICG|^DLL} $master]
          && ![string match *clk* $name]
          && ![dict exists $::swapped $name] && ![dict exists $::barred $name]
          && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
        set delay [expr {$arrival - $prev_arrival}]
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
    }
    set prev_arrival $arrival
  }
  return $best
}

# Undoes every swap on the hold paths below the floor; returns the count.
# A path's pins go stale once a cell on it is replaced, so the cells of every
# path are collected before any is replaced.
proc eco_vt_undo_hold {floor} {
  set undo {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] != 1} continue
      set name [get_full_name $inst]
      if {[dict exists $::swapped $name]} {
        dict set undo $name $inst
      }
    }
  }
  dict for {name inst} $undo {
    replace_cell $inst [lindex [get_lib_cells */[dict get $::swapped $name]] 0]
    dict unset ::swapped $name
    dict set ::barred $name 1
    puts "eco_vt: undone $name (hold path below [format %.1f $floor] ps)"
  }
  if {[dict size $undo]} {
    eco_vt_parasitics
  }
  return [dict size $undo]
}

eco_vt_func
eco_vt_summary before
set ::func_floor [expr {min($::hold_margin, [eco_vt_hold_wns])}]
eco_vt_shift
eco_vt_summary shift
set ::shift_floor [expr {min($::hold_margin, [eco_vt_hold_wns])}]
eco_vt_func
puts [format "eco_vt: hold floor %.1f ps functional, %.1f ps shift" $::func_floor $::shift_floor]

# Rounds in functional mode; shift-mode hold is checked after them, and if
# a swap is undone there, the rounds run again without that cell.
set ::swapped {}
set ::barred {}
proc eco_vt_rounds {} {
  for {set round 0} {$round < $::max_rounds} {incr round} {
    # Every path's cell is picked before any is replaced (see above).
    set picks {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $::setup_margin] {
      set inst [eco_vt_candidate $path]
      if {$inst eq ""} continue
      dict set ::swapped [get_full_name $inst] [get_property $inst ref_name]
      lappend picks $inst
    }
    foreach inst $picks {
      set name [get_full_name $inst]
      set master [dict get $::swapped $name]
      regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base
      replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      puts "eco_vt: swap $name $master -> ${base}_ASAP7_75t_SL"
    }
    if {[llength $picks]} {
      eco_vt_parasitics
    }
    set undone [eco_vt_undo_hold $::func_floor]
    eco_vt_summary "round$round"
    if {![llength $picks] && !$undone} break
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  eco_vt_rounds
  eco_vt_shift
  set undone [eco_vt_undo_hold $::shift_floor]
  eco_vt_func
  if {!$undone} break
}

puts "eco_vt: [dict size $::swapped] cells swapped to SLVT, [dict size $::barred] swaps undone for hold"
eco_vt_summary after
eco_vt_shift
eco_vt_summary shift
if {[eco_vt_hold_wns] < $::shift_floor} {
  utl::error FLW 985 "eco_vt: shift-mode hold below its floor after the swaps"
}
eco_vt_func
if {[eco_vt_hold_wns] < $::func_floor} {
  utl::error FLW 986 "eco_vt: functional hold below its floor after the swaps"
}

# The final report of this variant reads 6_1_fill, and the GDS and the
# sign-off take the constraints as 6_final.sdc.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::eco_source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::eco_source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco_vt: DONE"
