# ============================================================================
# scan_enable_tree.tcl : scan-enable distribution tree over the leaf buffers
# ============================================================================

# repair_design builds the scan_en net as a daisy chain of load buffers, each
# driving about 25 SE pins and the next buffer. In run route12 the chain was
# 85 buffers deep and reached its last SE pin 4.1 ns after the port at
# SS, while the port itself drove one SE pin, 90 ps too early for hold. Every
# buffer of the chain keeps its SE pins as a leaf, and a tree of a fanout of
# at most 12, built by recursive bisection of the leaves' places, drives the
# leaves from a relay buffer at the port instead.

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

# The root stands at the centroid of the whole design, about 290 um from the
# port on the west edge. Driven by the port alone, that wire gave the root's
# input 324.7 ps of slew at SS in route12, over the 320 ps limit, which the
# ECO's repair on placement estimates had not seen. A relay at the port makes
# the port's net a few microns long and drives the long wire from a cell,
# which the repair after the tree can buffer.
set bterm [$block findBTerm scan_en]
set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set relay [odb::dbInst_create $block $master scan_enable_tree_port]
set relay_net [odb::dbNet_create $block scan_enable_tree_port_net]
[scan_enable_output $relay] connect $relay_net
[lindex $sinks 0 2] connect $relay_net
[$relay findITerm A] connect $port_net
set relay_box [$relay getBBox]
set relay_width  [expr {[$relay_box xMax] - [$relay_box xMin]}]
set relay_height [expr {[$relay_box yMax] - [$relay_box yMin]}]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {max([$core xMin], min($pin_x, [$core xMax] - $relay_width))}]
set y [expr {max([$core yMin], min($pin_y - $relay_height / 2, [$core yMax] - $relay_height))}]
$relay setLocation $x $y
$relay setPlacementStatus PLACED
incr added

utl::info FLW 980 "scan_enable_tree: $leaf_count leaves, $level levels and a relay at the port, $added buffers added, $removed relay buffers removed"
