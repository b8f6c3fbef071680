# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

FLOW_DIR     ?= build/flow
RESULTS      := $(FLOW_DIR)/results/asap7/fba_slice/base
REPORTS      := $(FLOW_DIR)/reports/asap7/fba_slice/base
LOGS         := $(FLOW_DIR)/logs/asap7/fba_slice/base
KEYS         := $(FLOW_DIR)/keys
NUM_CORES    ?= 8

export TMPDIR = /tmp

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list
# goes on the ORFS command line. DFFHQx4 has no scan twin, and synthesis
# maps to LVT alone.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOORPLAN_OUTLINE=$(abspath $(FLOW_DIR))/outline.mk \
	NUM_CORES=$(NUM_CORES)

# Project scripts run in the ORFS environment, which names each corner's
# libraries. A script has passed only when its log holds its own PASS line,
# and a measurement only when the log holds its DONE line.
define run_script
	@mkdir -p $(REPORTS)
	FLOW_DATABASE=$(abspath $(2)) $(4) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run \
	  RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(3) > /dev/null
	@grep -E '^$(1):' $(LOGS)/$(3).log | tee $(REPORTS)/$(3).rpt
	@grep -qxE '$(1): (PASS|DONE)' $(REPORTS)/$(3).rpt
endef

# A stage runs again when the content of its inputs changes. Each key file
# holds checksums and is rewritten only when they differ, so its date moves
# with content alone.
define content_key
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

RTL_FILES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_HOOKS     = flow/scan_stitch.tcl flow/place_repair.tcl

.PHONY: synth floorplan place ci-place flow-reports check-floorplan check-floorplan-bad check-flow-bad FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# Yosys sees the RTL, the settings and the clock period alone.
$(KEYS)/synth.key: FORCE
	$(call content_key, sha256sum $(RTL_FILES) flow/config.mk; grep -e '-period' constraints/fba_slice_func.sdc; echo "$(SYNTH_DONT_USE)")

$(KEYS)/constraints.key: FORCE
	$(call content_key, sha256sum constraints/fba_slice_func.sdc)

$(RESULTS)/1_2_yosys.v: $(KEYS)/synth.key
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(KEYS)/constraints.key
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-1_synth
	$(call run_script,utilization,$@,1_synth_utilization)

synth: $(RESULTS)/1_synth.odb

# ============================================================================
# Floorplan
# ============================================================================

# The outline follows the synthesized area until it is fixed at RTL freeze.
$(KEYS)/outline.key: FORCE
	$(call content_key, sha256sum scripts/outline.tcl)

$(FLOW_DIR)/outline.mk: $(RESULTS)/1_synth.odb $(KEYS)/outline.key
	$(call run_script,outline,$<,1_synth_outline,OUTLINE_FILE=$(abspath $@).new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS)/floorplan.key: $(RESULTS)/1_synth.odb $(FLOW_DIR)/outline.mk FORCE
	$(call content_key, sha256sum $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/outline.mk $(FLOORPLAN_HOOKS) flow/config.mk constraints/fba_slice_func.sdc; echo "$(DONT_USE)")

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	$(call content_key, cat $(KEYS)/floorplan.key; sha256sum $(PLACE_HOOKS))

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place.key $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb flow-reports

# ============================================================================
# Reports and checks
# ============================================================================

flow-reports: $(RESULTS)/3_place.odb
	$(call run_script,utilization,$<,3_place_utilization)
	$(call run_script,slvt_share,$<,3_place_slvt_share)
	$(call run_script,report_timing,$<,3_place_timing)
	$(call run_script,check_floorplan,$<,3_place_check_floorplan)

# CI: synthesis through global placement, then the constraint, macro and
# supply check and the floorplan and scan check on the placed database
ci-place: $(RESULTS)/3_3_place_gp.odb
	$(call run_script,check_flow,$<,3_3_place_gp_check_flow)
	$(call run_script,check_floorplan,$<,3_3_place_gp_check_floorplan)

check-floorplan: $(RESULTS)/3_place.odb
	$(call run_script,check_floorplan,$<,3_place_check_floorplan)

# Both checks must fail on a placed database that tests/cases/bad_floorplan.tcl
# has damaged.
check-floorplan-bad: $(RESULTS)/3_place.odb
	! $(MAKE) --no-print-directory -f flow/flow.mk bad-floorplan-run
	@grep -q '^check_floorplan: FAIL$$' $(REPORTS)/3_place_bad_check_floorplan.rpt
	@echo "check-floorplan-bad: the check failed on the damaged database, as it must"

check-flow-bad: $(RESULTS)/3_3_place_gp.odb
	! $(MAKE) --no-print-directory -f flow/flow.mk bad-flow-run
	@grep -q '^check_flow: FAIL$$' $(REPORTS)/3_3_place_gp_bad_check_flow.rpt
	@echo "check-flow-bad: the check failed on the damaged database, as it must"

.PHONY: bad-floorplan-run bad-flow-run
bad-floorplan-run:
	$(call run_script,check_floorplan,$(RESULTS)/3_place.odb,3_place_bad_check_floorplan,FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_floorplan.tcl)

bad-flow-run:
	$(call run_script,check_flow,$(RESULTS)/3_3_place_gp.odb,3_3_place_gp_bad_check_flow,FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_floorplan.tcl)
