# ============================================================================
# bad_scan_chains.tcl : damage that the scan shift must catch
# ============================================================================

set block [ord::get_db_block]

# Flop at a position of a chain, found through the port and stage buffers
proc chain_flop {chain position} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set stage 0} {$stage <= $position} {incr stage} {
    set flop ""
    set queue [list $net]
    while {$flop eq "" && [llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Chain 5 cut at its 100th flop
set cut [chain_flop 5 99]
[$cut findITerm SI] disconnect

# Scan enable of the 50th flop of chain 40 tied low
set stuck [chain_flop 40 49]
[$stuck findITerm SE] disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_scan_enable_tie]
set tie_net [odb::dbNet_create $block bad_scan_enable_low]
[$tie findITerm L] connect $tie_net
[$stuck findITerm SE] connect $tie_net
