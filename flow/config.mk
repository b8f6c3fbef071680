# ============================================================================
# config.mk : ORFS settings of fba_slice by flow stage
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME        = fba_slice
export PLATFORM           = asap7
export SDC_FILE           = $(PROJECT_DIR)/constraints/fba_slice_func.sdc
export VERILOG_FILES     ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))

# SRAM macros
MACROS                    = fakeram_256x64 fakeram7_256x256 fakeram_32x46
export ADDITIONAL_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT gives the flops and the clock buffers. SLVT is kept out of synthesis by
# the synthesis target's own don't-use list and is left to timing repair.
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# The stock full and half adder cells map slow ripple chains at 1 GHz.
export ADDER_MAP_FILE     =

# ============================================================================
# Floorplan
# ============================================================================

# Outline from scripts/outline.tcl on the synthesized netlist
-include $(FLOORPLAN_OUTLINE)

export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS     = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/strap_keepout.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/place_repair.tcl
export TNS_END_PERCENT       = 100

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# Kept in a file of its own, so that a change there reruns only those stages
-include $(PROJECT_DIR)/flow/config_route.mk
