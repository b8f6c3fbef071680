# ============================================================================
# floorplan.tcl : macro placement and keep-outs by data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances of one macro, keyed by the index that their name carries
proc macros_by_index {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 901 "floorplan: [$inst getName] is a $master_name outside the floorplan"
    }
    dict set found $index $inst
  }
  return $found
}

# Place and fix, x on the manufacturing grid and y on the 0.048 um M4
# pitch, which puts the macro's M4 pins on track
proc place_fixed {inst x y orientation} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set x [expr {round($x * $dbu / $grid) * $grid / double($dbu)}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Macros by query
# ============================================================================

set banks  [macros_by_index fakeram_256x64   {g_bank\\?\[([0-9]+)\\?\]}]
set logs   [macros_by_index fakeram7_256x256 {g_log\\?\[([0-9]+)\\?\]}]
set tables [macros_by_index fakeram_32x46    {u_table_(even|odd)}]

if {[dict size $banks] != 16 || [dict size $logs] != 4 || [dict size $tables] != 2} {
  utl::error FLW 902 "floorplan: found [dict size $banks] banks, [dict size $logs] logs and [dict size $tables] tables, expected 16, 4 and 2"
}

set bank_width  [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set log_width   [microns [[[dict get $logs 0] getMaster] getWidth]]
set log_height  [microns [[[dict get $logs 0] getMaster] getHeight]]
set table_width  [microns [[[dict get $tables even] getMaster] getWidth]]
set table_height [microns [[[dict get $tables even] getMaster] getHeight]]

# ============================================================================
# Regions from west to east
# ============================================================================

# A channel holds the update logic and output registers of the two banks
# whose pins face it, or the allocation logic between two logs. Rows
# shorter than 14 um beside a macro get no tap cell, so no gap between
# macros is narrower than that.
set bank_channel 18.0
set log_channel  18.0
set bank_pair    [expr {2 * $bank_width + $bank_channel}]
set log_pair     [expr {2 * $log_width + $log_channel}]
set bank_half    [expr {2 * $bank_pair}]
set log_group    [expr {2 * $log_pair}]

# The north banks and the south logs overlap in height, so without a gap
# between them no row, rail or low-layer route would cross from the street
# to the logs.
set log_gap      16.0

# What the macro columns leave goes to the ingress, the uncross engine and
# the egress in the ratio 2:2:1.
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set free_width  [expr {$core_width - 2 * $bank_half - $log_gap - $log_group}]
set west_width    [expr {0.4 * $free_width}]
set uncross_width [expr {0.4 * $free_width}]
set east_width    [expr {0.2 * $free_width}]

set street [expr {$core_height - 2 * $bank_height}]
if {$west_width < 40.0 || $east_width < 10.0 || $street < 40.0} {
  utl::error FLW 903 [format "floorplan: core %.1f x %.1f um leaves %.1f um west, %.1f um east and a %.1f um street" \
    $core_width $core_height $west_width $east_width $street]
}

set west_x    $core_lx
set banks_x   [expr {$west_x + $west_width}]
set uncross_x [expr {$banks_x + $bank_half}]
set banks8_x  [expr {$uncross_x + $uncross_width}]
set logs_x    [expr {$banks8_x + $bank_half + $log_gap}]
set east_x    [expr {$logs_x + $log_group}]

utl::info FLW 910 [format "floorplan: west %.1f, banks 0-7 %.1f, uncross %.1f, banks 8-15 %.1f, gap %.1f, logs %.1f, east %.1f um wide" \
  $west_width $bank_half $uncross_width $bank_half $log_gap $log_group $east_width]

# ============================================================================
# Ladder banks
# ============================================================================

# Bank b stands in column (b mod 8) / 2 of its half, south when b is even
# and north when odd. Columns 0 and 2 are mirrored so that each pair faces
# its shared channel with the pins.
dict for {index inst} $banks {
  set half_x [expr {$index < 8 ? $banks_x : $banks8_x}]
  set column [expr {($index % 8) / 2}]
  set pair   [expr {$column / 2}]
  set x [expr {$half_x + $pair * $bank_pair}]
  if {$column % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$index % 2 ? $core_uy - $bank_height : $core_ly}]
  place_fixed $inst $x $y $orientation
}

# ============================================================================
# Order logs
# ============================================================================

# Logs stand flush with the south edge in two facing pairs.
dict for {index inst} $logs {
  set x [expr {$logs_x + ($index / 2) * $log_pair}]
  if {$index % 2} {
    set x [expr {$x + $log_width + $log_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  place_fixed $inst $x $core_ly $orientation
}

# ============================================================================
# Instrument tables
# ============================================================================

# Both tables stand in the middle of the ingress region, one each side of
# the centre line, with their pins facing east.
set table_x  [expr {$west_x + ($west_width - $table_width) / 2}]
set middle_y [expr {($core_ly + $core_uy) / 2}]
place_fixed [dict get $tables even] $table_x [expr {$middle_y + 1.0}] MY
place_fixed [dict get $tables odd]  $table_x [expr {$middle_y - 1.0 - $table_height}] MY

# ============================================================================
# Keep-outs at the macro pins
# ============================================================================

# Every macro has its pins on one side edge in M4 and needs about 50 ps of
# hold buffering on each input. A soft blockage along that edge keeps
# global placement clear of it, while repair and legalisation may still put
# buffers there.
set pin_keepout 3.0
foreach inst [concat [dict values $banks] [dict values $logs] [dict values $tables]] {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $ux $ly [expr {$ux + $pin_keepout}] $uy] -soft
  } else {
    create_blockage -region [list [expr {$lx - $pin_keepout}] $ly $lx $uy] -soft
  }
}
