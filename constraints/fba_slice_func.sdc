# ============================================================================
# fba_slice_func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Propagated once the tree is built, so that this file can be sourced again
# before timing repair after clock tree synthesis.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Functional mode holds the scan shift enable low, which selects the
# functional data input of every scan flop and leaves clock gates to their
# own enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports: drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West interface: order spine, reset controller and scan enable
set west_inputs  [get_ports {ord_valid ord_data[*] ack_ready rst_n scan_en}]
set west_outputs [get_ports {ord_ready ack_valid ack_data[*]}]
set_input_delay  {*}$outside -max 400 $west_inputs
set_input_delay  {*}$outside -min   0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# East interface: publisher spine
set east_inputs  [get_ports {fill_ready res_ready}]
set east_outputs [get_ports {fill_valid fill_data[*] res_valid res_data[*]}]
set_input_delay  {*}$outside -max 450 $east_inputs
set_input_delay  {*}$outside -min   0 $east_inputs
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min   0 $east_outputs

# Scan chains: 0 to 31 on the west edge, 32 to 63 on the east edge
set west_scan_inputs  {}
set west_scan_outputs {}
set east_scan_inputs  {}
set east_scan_outputs {}
for {set chain 0} {$chain < 64} {incr chain} {
  set side [expr {$chain < 32 ? "west" : "east"}]
  lappend ${side}_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend ${side}_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 400 $west_scan_inputs
set_input_delay  {*}$outside -min   0 $west_scan_inputs
set_output_delay {*}$outside -max 400 $west_scan_outputs
set_output_delay {*}$outside -min   0 $west_scan_outputs
set_input_delay  {*}$outside -max 450 $east_scan_inputs
set_input_delay  {*}$outside -min   0 $east_scan_inputs
set_output_delay {*}$outside -max 450 $east_scan_outputs
set_output_delay {*}$outside -min   0 $east_scan_outputs
