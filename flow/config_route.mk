# ============================================================================
# config_route.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# The trunk hook builds the trunk and hands the tree builder its arguments
# (CTS_ARGS). Repair waits until the repair hook has read the constraints
# again against the built tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export CLOCK_TREE_SDC         = $(PROJECT_DIR)/constraints/fba_slice_func.sdc
export SHIFT_SDC              = $(PROJECT_DIR)/constraints/fba_slice_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ============================================================================
# Global route
# ============================================================================

# The platform's layer adjustment of 0.25 on M2 to M7 is kept. The stock
# incremental repair is replaced by the project's hook, which repairs slew,
# setup and hold with global-route parasitics under its own bounds.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/route_repair.tcl

# The kit's technology LEF has no antenna rules, so the antenna check finds
# nothing. It still took over 20 minutes after a trial global route at this
# size, so antenna repair is skipped here and after detailed route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# Detailed route
# ============================================================================

# A run that has not converged by then is written out with its markers
export DETAILED_ROUTE_END_ITERATION = 30

# The strap keep-outs of placement go before the fillers close the rows
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill_keepout.tcl

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_timing.tcl
