# ============================================================================
# pdn.tcl : M1/M2 rails, M8/M9 mesh, stacks to rails and macros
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

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# An M8 strap that covered a rail of the other net would cut that rail off
# from every stack, so each M8 strap is narrower than a row and lies right
# over a rail of its own net, to which it is stacked directly. VDD rails
# sit 0.27 um above each VSS rail. M8 stops at the macros, whose grid
# reaches up through it.
add_pdn_stripe -grid core -layer M8 -width 0.2 -spacing 0.07 -pitch 21.6 -offset 5.67 -starts_with POWER

# Stacks from the rails are two cuts wide to leave the signal layers their
# tracks. V6 and V8 need wider cut pitches than pdngen picks to meet the
# kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# Macro supply pins are horizontal M4 stripes, reached from the M9 straps
# above by stacks. The stacks are held to two columns of cuts, as in the
# core grid: a stack the full width of a 1.6 um strap leaves M7 pads wider
# than the 640 nm that the kit's rule M7.W.2 allows (388 markers in the GDS
# of run route2, one on each macro supply pin under a strap).
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x256 fakeram_32x46} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 2 -max_columns 2 -cut_pitch {0.114 0.114}
