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
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/strap_keepout.tcl flow/scan_swap.tcl

.PHONY: synth floorplan place ci-place flow-reports final-reports check-floorplan check-floorplan-bad check-flow-bad check-outline-bad FORCE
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

# The outline is fixed at RTL freeze; the script checks it against the
# synthesized area.
$(KEYS)/outline.key: FORCE
	$(call content_key, sha256sum scripts/outline.tcl)

$(FLOW_DIR)/outline.mk: $(RESULTS)/1_synth.odb $(KEYS)/outline.key
	$(call run_script,outline,$<,1_synth_outline,OUTLINE_FILE=$(abspath $@).new)
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

$(KEYS)/floorplan.key: $(RESULTS)/1_synth.odb $(FLOW_DIR)/outline.mk FORCE
	$(call content_key, sha256sum $(RESULTS)/1_2_yosys.v $(FLOW_DIR)/outline.mk $(FLOORPLAN_HOOKS) flow/config.mk constraints/fba_slice_func.sdc; echo "$(DONT_USE)")

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================

# CI places with GP_MODE = quick, without the timing- and routability-driven
# passes, which take two thirds of the global placement. Its checks judge
# constraints, macros, supplies, taps and chains, which those passes don't
# change.
GP_MODE         ?= full
GP_SETTINGS_full =
GP_SETTINGS_quick = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	$(call content_key, cat $(KEYS)/floorplan.key; $(if $(GP_SETTINGS_$(GP_MODE)),echo "$(GP_SETTINGS_$(GP_MODE))";) sha256sum flow/scan_stitch.tcl)

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place.key $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(GP_SETTINGS_$(GP_MODE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The repair after resizing runs again without a new global placement.
$(KEYS)/resize.key: $(KEYS)/place.key FORCE
	$(call content_key, cat $(KEYS)/place.key; sha256sum flow/place_repair.tcl)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(KEYS)/resize.key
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

# The same measurements on the routed database
final-reports: $(RESULTS)/6_final.odb
	$(call run_script,utilization,$<,6_final_utilization)
	$(call run_script,slvt_share,$<,6_final_slvt_share)
	$(call run_script,check_floorplan,$<,6_final_check_floorplan)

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

# The outline check must refuse a fixed core 100 um shorter than the frozen
# one, which would put this synthesis at about 60% utilization.
check-outline-bad: $(RESULTS)/1_synth.odb
	! $(MAKE) --no-print-directory -f flow/flow.mk bad-outline-run
	@grep -E '^outline:' $(LOGS)/1_synth_bad_outline.log | tee $(REPORTS)/1_synth_bad_outline.rpt
	@grep -q '^outline: FAIL' $(REPORTS)/1_synth_bad_outline.rpt
	@echo "check-outline-bad: the check failed on the shorter core, as it must"

check-flow-bad: $(RESULTS)/3_3_place_gp.odb
	! $(MAKE) --no-print-directory -f flow/flow.mk bad-flow-run
	@grep -q '^check_flow: FAIL$$' $(REPORTS)/3_3_place_gp_bad_check_flow.rpt
	@echo "check-flow-bad: the check failed on the damaged database, as it must"

.PHONY: bad-floorplan-run bad-flow-run bad-outline-run
bad-outline-run:
	$(call run_script,outline,$(RESULTS)/1_synth.odb,1_synth_bad_outline,OUTLINE_FILE=/dev/null OUTLINE_TEST_CORE="2.160 2.160 509.120 155.520")

bad-floorplan-run:
	$(call run_script,check_floorplan,$(RESULTS)/3_place.odb,3_place_bad_check_floorplan,FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_floorplan.tcl)

bad-flow-run:
	$(call run_script,check_flow,$(RESULTS)/3_3_place_gp.odb,3_3_place_gp_bad_check_flow,FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_floorplan.tcl)

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# Each stage is keyed by the key of the stage before it, its own hooks and
# its own lines of flow/config_route.mk, picked by variable name. The ORFS
# metrics reports of these stages take minutes at this size and are left
# out, since the hooks print the figures.
ROUTE_ORFS     = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1
CTS_HOOKS      = flow/cts_trunk.tcl flow/cts_repair.tcl constraints/fba_slice_func.sdc constraints/fba_slice_shift.sdc
GRT_HOOKS      = $(wildcard flow/route_*.tcl)
FINAL_HOOKS    = flow/final_pre.tcl flow/final_timing.tcl
CTS_SETTINGS   = CTS|CLOCK_TREE|SHIFT_SDC|HOLD_SLACK
GRT_SETTINGS   = GLOBAL_ROUTE|INCREMENTAL_REPAIR|ANTENNA|LAYER_ADJUST
ROUTE_SETTINGS = DETAIL|DRT|FILL_CELLS|FILLCELL
FINAL_SETTINGS = FINAL|USE_FILL|GDS

settings_of = grep -E '^export +[A-Z_]*($(1))' flow/config_route.mk || true

.PHONY: cts grt route final

$(KEYS)/cts.key: $(KEYS)/resize.key FORCE
	$(call content_key, cat $(KEYS)/resize.key; sha256sum $(CTS_HOOKS); $(call settings_of,$(CTS_SETTINGS)))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key $(RESULTS)/3_place.odb
	$(ROUTE_ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# Global route fails on any overflow, so detailed route never starts on a
# congested design.
$(KEYS)/grt.key: $(KEYS)/cts.key FORCE
	$(call content_key, cat $(KEYS)/cts.key; $(if $(GRT_HOOKS),sha256sum $(GRT_HOOKS);) $(call settings_of,$(GRT_SETTINGS)))

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key $(RESULTS)/4_cts.odb
	$(ROUTE_ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

$(KEYS)/route.key: $(KEYS)/grt.key FORCE
	$(call content_key, cat $(KEYS)/grt.key; sha256sum flow/fill_keepout.tcl; $(call settings_of,$(ROUTE_SETTINGS)))

$(RESULTS)/5_route.odb: $(KEYS)/route.key $(RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

$(KEYS)/final.key: $(KEYS)/route.key FORCE
	$(call content_key, cat $(KEYS)/route.key; sha256sum $(FINAL_HOOKS); $(call settings_of,$(FINAL_SETTINGS)))

$(RESULTS)/6_final.odb: $(KEYS)/final.key $(RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) do-gds

final: $(RESULTS)/6_final.gds

# ============================================================================
# ECO
# ============================================================================

# Setup, hold and slew repair on the routed database and the scan-enable
# tree, kept as the ORFS variant eco, then a Vt swap on the routed ECO
# database, kept as the variant eco_vt, whose final report and GDS ORFS makes
# as for the base run. ECO_RESULTS is the database handed off. Like the base
# stages, each stage runs again when the content of its inputs changes.
ECO_ROUTE_RESULTS = $(FLOW_DIR)/results/asap7/fba_slice/eco
ECO_ROUTE_LOGS    = $(FLOW_DIR)/logs/asap7/fba_slice/eco
ECO_RESULTS       = $(FLOW_DIR)/results/asap7/fba_slice/eco_vt
ECO_LOGS          = $(FLOW_DIR)/logs/asap7/fba_slice/eco_vt
ECO_HOOKS         = flow/eco.tcl flow/scan_enable_tree.tcl flow/strap_keepout.tcl

.PHONY: eco eco-reports

$(KEYS)/eco.key: $(KEYS)/final.key FORCE
	$(call content_key, cat $(KEYS)/final.key; sha256sum $(ECO_HOOKS))

$(ECO_ROUTE_RESULTS)/6_eco_grt.odb: $(KEYS)/eco.key $(RESULTS)/6_final.odb
	ECO_SOURCE=$(abspath $(RESULTS)) $(ROUTE_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco > /dev/null
	@grep -E '^eco:' $(ECO_ROUTE_LOGS)/6_eco.log
	@grep -qx 'eco: DONE' $(ECO_ROUTE_LOGS)/6_eco.log

# The router gets a session of its own, without the timing data and
# parasitics of the repair, to keep its memory peak at the base run's.
$(KEYS)/eco_route.key: $(KEYS)/eco.key FORCE
	$(call content_key, cat $(KEYS)/eco.key; sha256sum flow/eco_route.tcl flow/fill_keepout.tcl; $(call settings_of,$(ROUTE_SETTINGS)))

$(ECO_ROUTE_RESULTS)/6_1_fill.odb: $(KEYS)/eco_route.key $(ECO_ROUTE_RESULTS)/6_eco_grt.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route > /dev/null
	@grep -E 'DRT-0199|DRT-0267|FLW-097|^eco_route:' $(ECO_ROUTE_LOGS)/6_eco_route.log | tail -6
	@grep -qx 'eco_route: DONE' $(ECO_ROUTE_LOGS)/6_eco_route.log

$(KEYS)/eco_final.key: $(KEYS)/eco_route.key FORCE
	$(call content_key, cat $(KEYS)/eco_route.key; sha256sum $(FINAL_HOOKS); $(call settings_of,$(FINAL_SETTINGS)))

$(ECO_ROUTE_RESULTS)/6_final.odb: $(KEYS)/eco_final.key $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-6_report

# The Vt swap reads the routed ECO database and its extraction.
$(KEYS)/eco_vt.key: $(KEYS)/eco_final.key FORCE
	$(call content_key, cat $(KEYS)/eco_final.key; sha256sum flow/eco_vt.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(KEYS)/eco_vt.key $(ECO_ROUTE_RESULTS)/6_final.odb
	ECO_SOURCE=$(abspath $(ECO_ROUTE_RESULTS)) $(ROUTE_ORFS) FLOW_VARIANT=eco_vt run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt > /dev/null
	@grep -E '^eco_vt:' $(ECO_LOGS)/6_eco_vt.log
	@grep -qx 'eco_vt: DONE' $(ECO_LOGS)/6_eco_vt.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco_vt do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# The routed measurements on the ECO database
eco-reports: $(ECO_RESULTS)/6_final.gds
	$(call run_script,utilization,$(ECO_RESULTS)/6_final.odb,6_eco_utilization)
	$(call run_script,slvt_share,$(ECO_RESULTS)/6_final.odb,6_eco_slvt_share)
	$(call run_script,check_floorplan,$(ECO_RESULTS)/6_final.odb,6_eco_check_floorplan)

# ============================================================================
# Hand-off views
# ============================================================================

# The views come from the database folder HANDOFF_RESULTS (by default the
# ECO run, which is the one handed off) and from the parasitics that its
# sign-off run extracted at each corner. HANDOFF_COMMIT names the commit
# whose flow made that database, by default the last one that changed the
# RTL, the constraints or the flow.
HANDOFF             = build/handoff
HANDOFF_WORK        = build/handoff_work
HANDOFF_RESULTS    ?= $(ECO_RESULTS)
HANDOFF_PARASITICS ?= build/signoff/fba_slice_eco/parasitics
HANDOFF_COMMIT     ?= $(shell git log -1 --format=%h -- design.json rtl constraints flow)
HANDOFF_DATABASE    = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_CORNERS     = SS TT FF
HANDOFF_SCRIPTS     = scripts/handoff_abstract.tcl scripts/handoff_model.tcl scripts/scan_shift_chains.tcl
HANDOFF_CHECKS      = scripts/handoff_check.tcl scripts/handoff_readback.tcl scripts/handoff_gds.py
HANDOFF_ENV         = HANDOFF_DIR=$(abspath $(HANDOFF))

.PHONY: handoff handoff-bad handoff-bad-run

# The key holds the checksums of every input, so the views are made again
# only when content changes.
$(KEYS)/handoff.key: $(HANDOFF_RESULTS)/6_final.gds FORCE
	@test -d $(HANDOFF_PARASITICS) || { echo "handoff: no parasitics folder $(HANDOFF_PARASITICS); run signoff or set HANDOFF_PARASITICS"; exit 1; }
	$(call content_key, echo "$(abspath $(HANDOFF_RESULTS)) $(HANDOFF_COMMIT)"; \
	  sha256sum $(HANDOFF_DATABASE) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef) \
	  constraints/*.sdc $(HANDOFF_SCRIPTS))

$(HANDOFF)/manifest.txt: $(KEYS)/handoff.key
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/fba_slice.gds
	cp $(HANDOFF_RESULTS)/6_final.v   $(HANDOFF)/fba_slice.v
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF)/fba_slice_$$corner.spef; done
	cp constraints/fba_slice_func.sdc constraints/fba_slice_shift.sdc $(HANDOFF)/
	grep -v '^set_driving_cell' constraints/fba_slice_func.sdc > $(HANDOFF_WORK)/fba_slice_model.sdc
	$(call run_script,handoff_abstract,$(HANDOFF_DATABASE),6_handoff_abstract,$(HANDOFF_ENV))
	$(call run_script,scan_shift_chains,$(HANDOFF_DATABASE),6_handoff_chains,MEASURE_DIR=$(abspath $(HANDOFF_WORK))/chains)
	@grep -q ' 0 broken$$' $(REPORTS)/6_handoff_chains.rpt
	cp $(HANDOFF_WORK)/chains/scan_chains.txt $(HANDOFF)/fba_slice_scan_chains.txt
	$(call run_script,handoff_model,$(HANDOFF_DATABASE),6_handoff_model_slow,$(HANDOFF_ENV) HANDOFF_CORNER=slow \
	  HANDOFF_SPEF=$(abspath $(HANDOFF))/fba_slice_SS.spef HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/fba_slice_model.sdc)
	$(call run_script,handoff_model,$(HANDOFF_DATABASE),6_handoff_model_fast,$(HANDOFF_ENV) HANDOFF_CORNER=fast \
	  HANDOFF_SPEF=$(abspath $(HANDOFF))/fba_slice_FF.spef HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/fba_slice_model.sdc)
	{ echo "# fba_slice hand-off views, written by make handoff"; \
	  echo "database   $(abspath $(HANDOFF_DATABASE))"; \
	  echo "database   sha256 $$(sha256sum $(HANDOFF_DATABASE) | cut -d' ' -f1)"; \
	  echo "database   made by the flow of commit $(HANDOFF_COMMIT)"; \
	  echo "parasitics $(abspath $(HANDOFF_PARASITICS))"; \
	  echo "views      written by the scripts of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(HANDOFF_SCRIPTS) flow/flow.mk || echo ', with local changes')"; \
	  echo "# view                         sha256                                                            made from"; \
	  view() { printf '%-30s %s  %s\n' $$1 $$(sha256sum $(HANDOFF)/$$1 | cut -d' ' -f1) "$$2"; }; \
	  view fba_slice.gds              "6_final.gds, merged with the kit's cells"; \
	  view fba_slice.lef              "6_final.odb, scripts/handoff_abstract.tcl"; \
	  view fba_slice.v                "6_final.v"; \
	  view fba_slice_scan_chains.txt  "6_final.odb, scripts/scan_shift_chains.tcl"; \
	  view fba_slice_slow.lib         "6_final.odb, SS parasitics, scripts/handoff_model.tcl (estimate)"; \
	  view fba_slice_fast.lib         "6_final.odb, FF parasitics, scripts/handoff_model.tcl (estimate)"; \
	  for corner in $(HANDOFF_CORNERS); do view fba_slice_$$corner.spef "sign-off parasitics $$corner.spef"; done; \
	  view fba_slice_func.sdc         "constraints/fba_slice_func.sdc"; \
	  view fba_slice_shift.sdc        "constraints/fba_slice_shift.sdc"; \
	} > $@.new
	mv $@.new $@

# Each view is read back once, with the tool that an integrator would use,
# and the abstract's pin table must equal the one in the integration notes.
# The checks run through measure_script of scripts/measure.mk, which keeps
# their lines when they fail.
$(HANDOFF_WORK)/readback.txt: $(HANDOFF)/manifest.txt doc/integration_pins.rst $(HANDOFF_CHECKS)
	$(call measure_script,handoff_check,$(HANDOFF_DATABASE),6_handoff_check,$(HANDOFF_ENV) \
	  HANDOFF_PIN_TABLE=$(abspath $(HANDOFF_WORK))/integration_pins.rst)
	@if cmp -s $(HANDOFF_WORK)/integration_pins.rst doc/integration_pins.rst; then \
	  echo "handoff_check: pin table equals doc/integration_pins.rst" | tee -a $(REPORTS)/6_handoff_check.rpt; \
	else \
	  echo "handoff_check: pin table differs from doc/integration_pins.rst, see $(HANDOFF_WORK)/integration_pins.rst"; exit 1; \
	fi
	$(call measure_script,handoff_readback,$(HANDOFF_DATABASE),6_handoff_readback,$(HANDOFF_ENV))
	klayout -b -r scripts/handoff_gds.py -rd gds=$(HANDOFF)/fba_slice.gds \
	  -rd size="$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF)/fba_slice.lef)" > $(HANDOFF_WORK)/gds.log
	@grep -E '^handoff_gds:' $(HANDOFF_WORK)/gds.log > $(REPORTS)/6_handoff_gds.rpt
	@grep -qx 'handoff_gds: PASS' $(REPORTS)/6_handoff_gds.rpt
	cat $(REPORTS)/6_handoff_abstract.rpt $(REPORTS)/6_handoff_check.rpt $(REPORTS)/6_handoff_readback.rpt \
	  $(REPORTS)/6_handoff_gds.rpt > $@

handoff: $(HANDOFF_WORK)/readback.txt
	@grep -v '^#' $(HANDOFF)/manifest.txt | sed 's/^/handoff: /'
	@cat $<

# tests/cases/bad_abstract.tcl swaps two west pins of the abstract and moves
# one east pin to the west edge. The check must fail on both.
handoff-bad: $(HANDOFF)/manifest.txt
	! $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/measure.mk handoff-bad-run
	@grep -qx 'handoff_check: FAIL' $(REPORTS)/6_handoff_bad_check.rpt
	@grep -q '^handoff_check: fault: ord_data\[1\] is west M4 at' $(REPORTS)/6_handoff_bad_check.rpt
	@grep -q '^handoff_check: fault: res_valid is west M4 at' $(REPORTS)/6_handoff_bad_check.rpt
	@grep -q '^handoff_check: fault: west order differs' $(REPORTS)/6_handoff_bad_check.rpt
	@echo "handoff-bad: the check failed on the damaged abstract, as it must"

handoff-bad-run:
	$(call measure_script,handoff_check,$(HANDOFF_DATABASE),6_handoff_bad_check,$(HANDOFF_ENV) \
	  HANDOFF_PIN_TABLE=$(abspath $(HANDOFF_WORK))/integration_pins_bad.rst FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_abstract.tcl)
