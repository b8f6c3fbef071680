# ============================================================================
# scan_enable_tree.tcl : scan-enable distribution tree over the leaf buffers
# ============================================================================

# repair_design builds the scan_en net as a daisy chain of load buffers, each
# driving about 25 SE pins and the next buffer. In run route12 the chain was
# 85 buffers deep and reached its last SE pin 4.1 ns after the port at
# SS, while the port itself drove one SE pin, 90 ps too early for hold. Every
# buffer of the chain keeps its SE pins as a leaf, and a tree of a fanout of
# at most 12, built by recursive bisection of the leaves' places, drives the
# leaves from the port instead.

set scan_enable_fanout 12
set scan_enable_master BUFx12f_ASAP7_75t_L

# Splits {x y iterm} sinks at the median of their wider side until each
# group holds at most the fanout
proc scan_enable_groups {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

proc scan_enable_sink {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc scan_enable_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_enable_tree: [$inst getName] has no output"
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Buffers of the present tree
set tree_buffers {}
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    lappend tree_buffers $inst
    lappend nets [[scan_enable_output $inst] getNet]
  }
}

# Cut every buffer from its driver. A buffer left with no load goes.
foreach inst $tree_buffers {
  [$inst findITerm A] disconnect
}
set leaves {}
set removed 0
foreach inst $tree_buffers {
  set net [[scan_enable_output $inst] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    lappend leaves $inst
  } else {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# Sinks: the leaf buffers' inputs and any SE pin left on the port's net
set sinks {}
foreach inst $leaves {
  lappend sinks [scan_enable_sink [$inst findITerm A]]
}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend sinks [scan_enable_sink $iterm]
  }
}
set leaf_count [llength $sinks]

# Tree, level by level from the leaves
set master [[ord::get_db] findMaster $scan_enable_master]
set level 0
set added 0
while {[llength $sinks] > 1} {
  incr level
  set drivers {}
  set index 0
  foreach group [scan_enable_groups $sinks $scan_enable_fanout] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [scan_enable_output $buffer] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 2] connect $net
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [scan_enable_sink [$buffer findITerm A]]
    incr index
    incr added
  }
  set sinks $drivers
}
[lindex $sinks 0 2] connect $port_net

utl::info FLW 980 "scan_enable_tree: $leaf_count leaves, $level levels, $added buffers added, $removed relay buffers removed"
