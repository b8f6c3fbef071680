# ============================================================================
# scan_shift_chains.tcl : chain table and netlist for the shift simulation
# ============================================================================

set chains     64
set max_chain  400
set output_dir $::env(MEASURE_DIR)
file mkdir $output_dir

read_db $::env(FLOW_DATABASE)
if {[info exists ::env(FLOW_DAMAGE)]} {
  source $::env(FLOW_DAMAGE)
}
set block [ord::get_db_block]

# ============================================================================
# Chain trace
# ============================================================================

# Next scan stages of a net, looking through buffers and inverters, as
# triples of kind, object and the number of inverters passed. Functional
# loads and ports are passed over.
proc next_stages {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        set step [string match INV* $master_name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inversions + $step}]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
  }
  return $found
}

# Every SDFH stage inverts, because the cell has only QN. A chain is broken
# when a stage leads to no scan input, to more than one, or to the wrong port.
set table [open $output_dir/chains.txt w]
set members {}
set broken 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set flops {}
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open net after $length flops"
      break
    }
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set fault "[llength $stages] next stages after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set fault "ends on [$object getName] after $length flops"
      }
      break
    }
    incr length
    incr inversions
    lappend flops [$object getName]
    if {$length > $max_chain * 2} {
      set fault "no end after $length flops"
      break
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$fault ne ""} {
    incr broken
    lappend members [list $chain broken $fault]
    puts $table "$chain -1 -1"
    puts [format "scan_shift_chains: chain %2d broken, %s" $chain $fault]
    continue
  }
  set longest [expr {max($longest, $length)}]
  lappend members [list $chain traced $flops]
  puts $table "$chain $length [expr {$inversions % 2}]"
  puts [format "scan_shift_chains: chain %2d %3d flops, %3d inversions" $chain $length $inversions]
}
close $table

# ============================================================================
# Chain description
# ============================================================================

# Flops are listed from the scan input to the scan output
set description [open $output_dir/scan_chains.txt w]
puts $description "# fba_slice scan chains, traced from [file tail $::env(FLOW_DATABASE)] by scan_shift_chains.tcl"
puts $description "# Shift with scan_en high. Every stage inverts, because SDFH has only QN."
puts $description "# chain  edge  input         output        flops"
foreach entry $members {
  lassign $entry chain state detail
  set edge  [expr {$chain < $chains / 2 ? "west" : "east"}]
  set ports [format "%-12s  %-12s" "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$state eq "broken"} {
    puts $description [format "chain %2d  %-4s  %s  broken, %s" $chain $edge $ports $detail]
    continue
  }
  puts $description [format "chain %2d  %-4s  %s  %d" $chain $edge $ports [llength $detail]]
  foreach flop $detail {
    puts $description "  $flop"
  }
}
close $description

# ============================================================================
# Netlist and cell libraries
# ============================================================================

# Physical-only cells have no Liberty function and no place in simulation
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/fba_slice.v

set libraries {}
foreach library $::env(SLOW_LIB_FILES) {
  if {$library ni $::env(ADDITIONAL_LIBS)} {
    lappend libraries $library
  }
}
set file [open $output_dir/cell_libraries.txt w]
puts $file [join $libraries " "]
close $file

puts "scan_shift_chains: $chains chains, longest $longest flops, $broken broken"
puts "scan_shift_chains: DONE"
