# ============================================================================
# trials.mk : trial syntheses of patched RTL copies
# ============================================================================

TRIAL8_DIR     := build/trial_width8
TRIAL8_PATCH   := trials/uncross_width8.patch
TRIAL8_WORK    := $(TRIAL8_DIR)/flow
TRIAL8_RESULTS := $(TRIAL8_WORK)/results/asap7/fba_slice/base
TRIAL8_LOGS    := $(TRIAL8_WORK)/logs/asap7/fba_slice/base
TRIAL8_REPORTS := $(TRIAL8_WORK)/reports/asap7/fba_slice/base
TRIAL_CORES    ?= 2

# The trial reuses the ORFS call of flow/flow.mk. Make takes the last of two
# assignments on its command line, so the work folder and sources below
# replace those of the committed flow.
TRIAL8_ORFS = $(ORFS) NUM_CORES=$(TRIAL_CORES) \
	WORK_HOME=$(abspath $(TRIAL8_WORK)) \
	FLOORPLAN_OUTLINE=$(abspath $(TRIAL8_WORK))/outline.mk \
	VERILOG_FILES="$(addprefix $(abspath $(TRIAL8_DIR))/,$(RTL_FILES))"

.PHONY: trial-width8

# ============================================================================
# Uncross width 8
# ============================================================================

# Hunks must match their context exactly, so an RTL change around a hunk
# stops the trial instead of patching the wrong lines.
$(TRIAL8_DIR)/patched: $(TRIAL8_PATCH) $(RTL_FILES)
	rm -rf $(TRIAL8_DIR)/rtl $@
	mkdir -p $(TRIAL8_DIR)
	cp -r rtl $(TRIAL8_DIR)/rtl
	patch -p1 -d $(TRIAL8_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(TRIAL8_PATCH)
	touch $@

$(TRIAL8_RESULTS)/1_synth.odb: $(TRIAL8_DIR)/patched flow/config.mk constraints/fba_slice_func.sdc
	$(TRIAL8_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	$(TRIAL8_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-1_synth

trial-width8: $(TRIAL8_RESULTS)/1_synth.odb
	@mkdir -p $(TRIAL8_REPORTS)
	FLOW_DATABASE=$(abspath $<) $(TRIAL8_ORFS) DONT_USE_CELLS="$(DONT_USE)" run \
	  RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=1_synth_utilization > /dev/null
	@grep -E '^utilization:' $(TRIAL8_LOGS)/1_synth_utilization.log > $(TRIAL8_REPORTS)/1_synth_utilization.rpt
	@grep -qx 'utilization: DONE' $(TRIAL8_REPORTS)/1_synth_utilization.rpt
	@grep -E '^utilization: standard cells +[0-9]+ cells +[0-9.]+ um2$$' $(TRIAL8_REPORTS)/1_synth_utilization.rpt
