# ============================================================================
# fba_slice_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Propagated once the tree is built, so that this file can be sourced again
# before timing repair after clock tree synthesis.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# The scan enable is left free in this mode, so that its paths from the port
# to the SE pin of every scan flop and the test-enable pin of every macro
# clock gate are timed for setup and hold at both corners. Both edges of
# scan_en are therefore timed: its fall after the last shift and its rise
# after a capture. The port takes the 2,000 ps budget of every shift-mode
# input below, and the chip holds it high while it shifts.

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

# Every port but the clock takes 40% of the period, in and out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
