# ============================================================================
# cts_trunk.tcl : balanced clock trunk along the strip with taps
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Each trunk buffer drives at most max_span of wire, about 15 fF on M5.
# ORFS sources this file inside a procedure, so the setting that the
# procedures below read is global.
set ::max_span 80.0
set leaf_count 8

# Clock wire model on M5. The platform estimates clock wires at 51 ohm/um,
# where M5 has 19, which overstates the tree's delay.
set_wire_rc -clock -layer M5

# Clock nets are routed on M5 (vertical) and M6 (horizontal) only. With the
# platform's range of M4 to M7 the global router put the west half of the
# trunk on M4 and the east half on M6, which has 0.58 of M4's resistance
# per um, and after extraction the west taps came 16 to 38 ps after the east
# ones at the slow corner (runs/2026-12-25_route9.rst, section 2). On the
# same tree, global routes with M5 to M6 put every trunk stage on M6 and
# the taps within 5.4 ps of each other, against 13.1 ps with M4 to M7 and
# 8.1 ps with M4 to M5 (runs/2026-12-25_clk56.rst). The range is kept in
# the database, so the global route and the ECO's route read it from there.
set_routing_layers -clock M5-M6
if {[$block getMinLayerForClock] != 5 || [$block getMaxLayerForClock] != 6} {
  utl::error FLW 964 "cts_trunk: clock layer range is [$block getMinLayerForClock] to [$block getMaxLayerForClock], expected M5 to M6"
}

# A clock buffer placed at x, y in um and driven by the given net. The
# legaliser after the tree moves it to the nearest free site.
proc trunk_buffer {name input x y {master BUFx16f_ASAP7_75t_L}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffers from a net at x0 to a new node at x1, on the trunk line, each
# piece at most max_span long
proc trunk_run {name input x0 x1 y} {
  set pieces [expr {max(1, int(ceil(abs($x1 - $x0) / $::max_span)))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set suffix [expr {$piece < $pieces ? "_relay_$piece" : ""}]
    set net [trunk_buffer $name$suffix $net $x $y]
  }
  return $net
}

# ============================================================================
# Clock sinks
# ============================================================================

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set flops {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gates $iterm
  } else {
    utl::error FLW 960 "cts_trunk: [[$iterm getInst] getName] ($master_name) on clk is neither a scan flop nor a clock gate"
  }
}
if {![llength $flops] || ![llength $gates]} {
  utl::error FLW 961 "cts_trunk: clk reaches [llength $flops] flops and [llength $gates] clock gates"
}

# ============================================================================
# Trunk height
# ============================================================================

# The trunk runs east-west in the widest band of rows that no macro crosses
# anywhere along the strip. Between the bank columns and above the order
# logs that is the north part of the street.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set band_low  $core_ly
set best_low  $core_ly
set best_high $core_ly
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low - $band_low > $best_high - $best_low} {
    set best_low  $band_low
    set best_high $low
  }
  set band_low [expr {max($band_low, $high)}]
}
if {$core_uy - $band_low > $best_high - $best_low} {
  set best_low  $band_low
  set best_high $core_uy
}
set trunk_y [expr {($best_low + $best_high) / 2}]
if {$best_high - $best_low < 5.0} {
  utl::error FLW 962 [format "cts_trunk: the widest free band is %.1f um, too narrow for the trunk" [expr {$best_high - $best_low}]]
}

# ============================================================================
# Trunk
# ============================================================================

# The port drives a run of buffers to the middle of the strip. From there
# the trunk splits in two at every level, so that each of the eight taps
# lies the same wire length from the port. Each tap serves the sinks of one
# eighth of the strip.
foreach iterm [concat $flops $gates] {
  $iterm disconnect
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_x  [expr {($core_lx + $core_ux) / 2}]
set first   [trunk_buffer clk_trunk_port $clock_net [expr {$core_lx + 1.0}] $port_y]
set root    [trunk_run clk_trunk_root $first [expr {$core_lx + 1.0}] $root_x $trunk_y]

set levels [expr {int(round(log($leaf_count) / log(2)))}]
set nodes  [list [list $root $core_lx $core_ux]]
for {set level 1} {$level <= $levels} {incr level} {
  # The level above the taps also feeds the clock gates of the macros
  if {$level == $levels} {
    set macro_parents $nodes
  }
  set prefix [expr {$level == $levels ? "clk_tap" : "clk_trunk_$level"}]
  set children {}
  foreach node $nodes {
    lassign $node net low high
    set middle [expr {($low + $high) / 2}]
    foreach {start end} [list $low $middle $middle $high] {
      set centre [expr {($start + $end) / 2}]
      set child  [trunk_run ${prefix}_[llength $children] $net $middle $centre $trunk_y]
      lappend children [list $child $start $end]
    }
  }
  set nodes $children
}

# Each trunk net keeps its neighbours at three times the minimum spacing on
# M5 and M6, so that no signal wire runs on the tracks next to it. In run
# route10 both trunk halves ran on M6, yet the west half's wires carried 8
# to 13 fF more coupling capacitance than the east half's (15.3 against
# 2.5 fF on the level-1 relay nets), and the west taps arrived 17 to 34 ps
# after the east ones at SS (runs/2026-12-25_route10.rst, section 2.2). A
# global route of route10's tree with this rule put every trunk stage on
# M6 with no overflow, and a detailed route of route10's database with it
# cut the west taps' lag to 12 to 19 ps (same record, section 6).
create_ndr -name clk_trunk_spacing -spacing {M5:M6 *3}
set spaced 0
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} continue
  assign_ndr -ndr clk_trunk_spacing -net [[[$inst findITerm Y] getNet] getName]
  incr spaced
}
if {$spaced == 0} {
  utl::error FLW 965 "cts_trunk: no trunk net for the spacing rule"
}

# ============================================================================
# Register sinks
# ============================================================================

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set tap_nets [lmap node $nodes {lindex $node 0}]
set width    [expr {($core_ux - $core_lx) / $leaf_count}]
foreach iterm $flops {
  set segment [expr {int(([centre_x $iterm] - $core_lx) / $width)}]
  set segment [expr {min(max($segment, 0), $leaf_count - 1)}]
  $iterm connect [lindex $tap_nets $segment]
}

# ============================================================================
# Macro clock gates
# ============================================================================

# The tree builder would put the SRAM clocks on a tree of their own, whose
# latency no register tree matches. Their clock gates hang instead on taps
# of their own one level up the trunk, which skip the last trunk buffer and
# the register tree below it, so that the SRAM clocks arrive early enough
# for the 50 ps hold of the SRAM inputs without chains of hold buffers.
set gate_groups {}
foreach iterm $gates {
  set group [expr {int(([centre_x $iterm] - $core_lx) / (2 * $width))}]
  set group [expr {min(max($group, 0), [llength $macro_parents] - 1)}]
  dict lappend gate_groups $group $iterm
}
set gate_nets {}
dict for {group members} $gate_groups {
  lassign [lindex $macro_parents $group] net low high
  set tap [trunk_buffer clk_macro_tap_$group $net [expr {($low + $high) / 2}] $trunk_y]
  foreach iterm $members {
    $iterm connect $tap
  }
  lappend gate_nets $tap
}

# An ICGx1 is too weak for the 25 fF clock pin of an SRAM. Driving it
# straight gave a slew of 300 ps and 160 ps of delay at the slow corner, so
# each gate drives the pin through a buffer placed beside the gate.
set gated_nets {}
foreach iterm $gates {
  set gate   [$iterm getInst]
  set gated  [[$gate findITerm GCLK] getNet]
  set sinks  [lsearch -all -inline -not [$gated getITerms] [$gate findITerm GCLK]]
  set box    [$gate getBBox]
  set driven [trunk_buffer [$gate getName]_drive $gated \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] BUFx8_ASAP7_75t_L]
  foreach sink $sinks {
    $sink connect $driven
  }
  if {[llength $sinks] > 1} {
    lappend gated_nets $driven
  }
}

# ============================================================================
# Tree builder arguments
# ============================================================================

# With -clk_nets the tree builder buffers only the nets named and leaves
# the trunk as built. A net behind a clock gate gets a tree only when it is
# named too, which a gate with a single SRAM behind it does not need.
#
# The obstruction-aware mode is off. It moved the branch points of tap 6's
# tree, whose south half lies over order logs 1 to 3, into the 18 um channel
# between logs 2 and 3, up to 110 um from their leaves, and that tap's late
# branches came about 50 ps after the rest of it. Without the mode the
# legaliser moves the buffers that land on a macro by at most 18.5 um, and
# the tree step needed 637 fewer hold buffers (runs/2026-12-25_cts1.rst).
set roots {}
foreach net [concat $tap_nets $gate_nets $gated_nets] {
  lappend roots [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -clk_nets [join $roots " "]]

utl::info FLW 963 [format "cts_trunk: trunk at y %.1f um, %d taps for %d flops, %d macro taps for %d clock gates" \
  $trunk_y [llength $tap_nets] [llength $flops] [llength $gate_nets] [llength $gates]]
