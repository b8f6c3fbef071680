# ============================================================================
# pdn.tcl : M1/M2 rails, M7 to M9 mesh, stacks to rails and macros
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap placement
# ============================================================================

# The instrument tables are narrower than the M9 pitch, so the M9 pairs are
# shifted until one VDD and VSS pair lies over them. Banks and logs are wider
# than a pitch and always get a full pair.
set strap_width   1.6
set strap_spacing 1.0
set strap_pitch   10.8
set pair_width    [expr {2 * $strap_width + $strap_spacing}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set table ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set table $inst
    break
  }
}
if {$table eq ""} {
  utl::error FLW 940 "pdn: no instrument table to align the M9 straps to"
}
set table_box    [$table getBBox]
set table_centre [expr {([$table_box xMin] + [$table_box xMax]) / 2.0 / $dbu - $core_lx}]
set strap_offset [expr {fmod($table_centre - $pair_width / 2, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.08) * 0.08}]

# ============================================================================
# Core grid
# ============================================================================

# Rails reach the M9 straps through M7 straps that lie under them, and M8
# crosses both. Route2 stacked the rails straight to M9 and laid thin M8
# straps over rails of their own net: those rails got one stack each, and
# the 0.2 um M8 spread too little current between the M9 straps (static
# drop far over 3%). With the rail stacks ending on M7, M8 can be as wide
# as M9. M7 stays under the kit's 640 nm width limit. An offset gives a
# strap's centre, so the M7 straps share the M9 offset.
set m7_width   0.544
set m7_offset  $strap_offset
set m7_spacing [expr {$strap_width + $strap_spacing - $m7_width}]
set m8_offset  4.0

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# The M1 and M2 rails overlap along their whole length, and a dense cut
# array there gave 7.4 million V1 shapes, which every detailed-route worker
# loads: route4's router peaked at 48.7 GB. One cut every 0.54 um leaves
# 0.8 million and took the router's memory at half of its first pass from
# 38 to 24 GB on route4's database.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}

# Rail stacks are at most two cuts wide to leave the signal layers their
# tracks (V5 gets one)
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# Macro supply pins are horizontal M4 stripes, stacked to the M7 straps that
# cross the macro. The stacks are held to two rows and two columns of cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x256 fakeram_32x46} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M7} -max_rows 2 -max_columns 2 -cut_pitch {0.114 0.114}
