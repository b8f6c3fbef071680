# ============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The ASAP7 scan flop SDFH has the pins of DFFHQN plus SE and SI. Each
# flop is rebuilt under its own name with the same nets, and its SE joins
# scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} continue
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 930 "scan_swap: no SDFH$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 931 "scan_swap: [llength $plain] registers without a scan twin, first [lindex $plain 0]"
}
utl::info FLW 932 "scan_swap: $swapped flops replaced by scan flops"
