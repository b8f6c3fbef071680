# ============================================================================
# final_pre.tcl : strap resistance and net names before the final views
# ============================================================================

# ============================================================================
# Resistance of the M8 and M9 straps
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are those of the
# platform's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Net names
# ============================================================================

# The clock trunk's buffers and the SRAM clock gates' drivers give their
# output nets their own names, so a net and an instance share a name. The
# netlist then cannot be read back (Yosys stops on the second declaration),
# and in the parasitics a node of such a net reads as a pin of the instance.
# Each such net gets the suffix _net before the netlist, DEF and parasitics
# are written. Names change, connections and wires don't.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 972 "final_pre: $new is taken, so net $name keeps a name that an instance has"
  }
  $net rename $new
  incr renamed
}
utl::info FLW 971 "final_pre: $renamed nets renamed that shared a name with an instance"
