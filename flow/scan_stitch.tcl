# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

set chains_per_side 32
set max_chain       400

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the port's own, placed at the pin and legalised later
proc new_port_buffer {name bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ============================================================================
# Flops by side
# ============================================================================

# The west half is the western half of the flops by count, not of the core,
# so that the chains of both edges come out equally long.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set split [expr {[llength $flops] / 2}]
set west  [lrange $flops 0 [expr {$split - 1}]]
set east  [lrange $flops $split end]

# ============================================================================
# Chains
# ============================================================================

# Each side is cut into 32 bands of equal flop count from south to north.
# A chain runs out from its edge along the lower half of its band and back
# along the upper half, so that both its ports sit on the same edge. SDFH
# has only QN, so every stage inverts the shifted data.
set longest 0
foreach {side flops first_chain} [list west $west 0 east $east 32] {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $chains_per_side} {incr band} {
    set chain [expr {$first_chain + $band}]
    set first [expr {$band * $total / $chains_per_side}]
    set last  [expr {($band + 1) * $total / $chains_per_side - 1}]
    set members [lrange $flops $first $last]
    set length  [llength $members]
    # An overlong chain is stitched all the same and left for the
    # floorplan check to fail, so that placement still gives its timing.
    if {$length > $max_chain} {
      utl::warn FLW 950 "scan_stitch: chain $chain holds $length flops, over $max_chain"
    }
    set longest [expr {max($longest, $length)}]

    set half [expr {$length / 2}]
    set outward [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    set back    [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
    set order [concat \
      [lsort -integer $outward -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer $back    -index 1 [lrange $members $half end]]]

    # Chain head: scan_in port through its buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
    set buffer [new_port_buffer "scan_in_buffer_$chain" $scan_in]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head

    foreach member $order {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $head
      set head [[$flop findITerm QN] getNet]
      if {$head eq "NULL"} {
        utl::error FLW 951 "scan_stitch: [$flop getName] drives nothing"
      }
    }

    # Chain tail: scan_out port through its buffer, in place of the tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set buffer [new_port_buffer "scan_out_buffer_$chain" $scan_out]
    [$buffer findITerm A] connect $head
    [$buffer findITerm Y] connect $out_net
  }
  utl::info FLW 952 "scan_stitch: $total $side flops in $chains_per_side chains"
}

# ============================================================================
# Ties and buffers that drove the scan outputs
# ============================================================================

# Synthesis tied scan_out low. Whatever drove the ports and now drives
# nothing goes, until no such cell is left.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0 && [regexp {^(TIE|BUF|INV)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# The functional constraints hold scan_en constant, so the repair after
# placement would leave its net, with an SE pin on every flop, unbuffered.
# Its tree is built here with the case analysis lifted for the while.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# New port and tree buffers join the supplies
global_connect

utl::info FLW 953 "scan_stitch: longest chain $longest flops, $removed idle tie or buffer cells removed"
