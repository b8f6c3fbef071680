# ============================================================================
# measure.mk : scan, reset, clock tree and bus plan measurements
# ============================================================================

MEASURE_DIR       ?= $(FLOW_DIR)/measure
MEASURE_THREADS   ?= 4
SCAN_DATABASE     ?= $(RESULTS)/3_place.odb
BUS_PLAN_DATABASE ?= $(RESULTS)/6_final.odb
BUS_PLAN_SPEF_SS  ?= $(basename $(BUS_PLAN_DATABASE)).spef
BUS_PLAN_SPEF_FF  ?= $(basename $(BUS_PLAN_DATABASE)).spef
BUS_PLAN_FILE     ?= $(REPORTS)/bus_plan.rst
BUS_PLAN_RUN      ?= $(notdir $(abspath $(dir $(BUS_PLAN_DATABASE))))
CLOCK_DATABASE    ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SS     ?= $(basename $(CLOCK_DATABASE)).spef
CLOCK_SPEF_FF     ?= $(basename $(CLOCK_DATABASE)).spef

MEASURE_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS   = tb/sim_models.sv
SIM_CELLS    = fakeram_256x64 fakeram7_256x256 fakeram_32x46 ICGx1_ASAP7_75t_L

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-netlist reset-xcheck-bad
.PHONY: clock-figures clock-figures-bad clock-figures-scan-enable-bad bus-plan bus-plan-bad

# A script runs in the ORFS environment like run_script in flow/flow.mk. Its
# lines are reported also when it stops with an error, and it has passed only
# with a zero exit status and its own PASS or DONE line.
# Arguments: script, database, log stem, extra environment
define measure_script
	@mkdir -p $(REPORTS)
	@FLOW_DATABASE=$(abspath $(2)) $(4) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run \
	  RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(3) > /dev/null; status=$$?; \
	  grep -E '^$(1):' $(LOGS)/$(3).log | tee $(REPORTS)/$(3).rpt; \
	  test $$status -eq 0 && grep -qxE '$(1): (PASS|DONE)' $(REPORTS)/$(3).rpt
endef

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_DIR     = $(MEASURE_DIR)/scan_shift
SCAN_BAD_DIR = $(MEASURE_DIR)/scan_shift_bad

# The chain trace writes the chain table, the netlist and the list of cell
# libraries. Cell models come from Liberty functions, which leave out the
# clock gate, so the gate and the SRAMs take their models from SIM_MODELS.
# Arguments: folder, database, log stem, extra environment
define scan_netlist
	@mkdir -p $(1)
	$(call measure_script,scan_shift_chains,$(2),$(3),MEASURE_DIR=$(abspath $(1)) $(4))
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $$(cat $(1)/cell_libraries.txt); write_verilog -noattr $(1)/cells.v"
endef

# Arguments: folder, log stem
define scan_simulation
	@mkdir -p $(REPORTS)
	verilator --binary --timing -j $(MEASURE_THREADS) --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(1)/obj -o scan_shift_tb tb/scan_shift_tb.sv $(SIM_MODELS) $(1)/fba_slice.v $(1)/cells.v > $(1)/build.log
	$(1)/obj/scan_shift_tb +chains=$(1)/chains.txt > $(1)/simulation.log
	@grep -E '^scan_shift:' $(1)/simulation.log | tee $(REPORTS)/$(2).rpt
endef

$(SCAN_DIR)/cells.v: $(SCAN_DATABASE) scripts/scan_shift_chains.tcl
	$(call scan_netlist,$(SCAN_DIR),$<,scan_shift_chains)

scan-shift: $(SCAN_DIR)/cells.v
	$(call scan_simulation,$(SCAN_DIR),scan_shift)
	@grep -qx 'scan_shift: PASS' $(REPORTS)/scan_shift.rpt

# tests/cases/bad_scan_chains.tcl cuts chain 5 and holds one scan enable of
# chain 40 low. The trace must report chain 5 broken, and only the
# simulation can find chain 40.
scan-shift-bad: $(SCAN_DATABASE)
	$(call scan_netlist,$(SCAN_BAD_DIR),$<,scan_shift_bad_chains,FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_scan_chains.tcl)
	$(call scan_simulation,$(SCAN_BAD_DIR),scan_shift_bad)
	@grep -qx 'scan_shift: FAIL' $(REPORTS)/scan_shift_bad.rpt
	@grep -q '^scan_shift: chain  5 FAIL broken' $(REPORTS)/scan_shift_bad.rpt
	@grep -q '^scan_shift: chain 40 FAIL .* bits wrong' $(REPORTS)/scan_shift_bad.rpt
	@echo "scan-shift-bad: the shift failed on the damaged chains, as it must"

# ============================================================================
# Four-state reset check
# ============================================================================

# Icarus can't read the RTL's named assignment patterns, so Yosys elaborates
# the RTL into word-level Verilog first. Its multiplexers pass X from an
# unknown select, which is more pessimistic than an if statement in the RTL.
# Assertions are left out because they see the unknown state before reset,
# and read_slang can't elaborate the ones that index a memory.
RESET_DIR = $(MEASURE_DIR)/reset_xcheck

$(RESET_DIR)/fba_slice_rtl.v: $(MEASURE_RTL) $(SIM_MODELS)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/elaborate.log -p "read_slang --best-effort-hierarchy --ignore-assertions --top fba_slice \
	  $(foreach cell,$(SIM_CELLS),--blackboxed-module $(cell)) $(MEASURE_RTL) $(SIM_MODELS); \
	  chformal -remove; bwmuxmap; write_verilog -noattr $@"

$(RESET_DIR)/reset_xcheck.vvp: $(RESET_DIR)/fba_slice_rtl.v $(SIM_MODELS) tb/reset_xcheck_tb.sv
	iverilog -g2012 -o $@ -s reset_xcheck_tb $^

reset-xcheck: $(RESET_DIR)/reset_xcheck.vvp
	@mkdir -p $(REPORTS)
	vvp -n $< > $(RESET_DIR)/rtl.log
	@grep -E '^reset_xcheck:' $(RESET_DIR)/rtl.log | tee $(REPORTS)/reset_xcheck.rpt
	@grep -qx 'reset_xcheck: PASS' $(REPORTS)/reset_xcheck.rpt

# The same check on the netlist of the scan shift run, with cells from
# Liberty. Icarus takes about ten minutes to compile it.
reset-xcheck-netlist: $(SCAN_DIR)/cells.v $(SIM_MODELS) tb/reset_xcheck_tb.sv
	@mkdir -p $(RESET_DIR) $(REPORTS)
	iverilog -g2012 -o $(RESET_DIR)/netlist.vvp -s reset_xcheck_tb $(SCAN_DIR)/fba_slice.v $^
	vvp -n $(RESET_DIR)/netlist.vvp > $(RESET_DIR)/netlist.log
	@grep -E '^reset_xcheck:' $(RESET_DIR)/netlist.log | tee $(REPORTS)/reset_xcheck_netlist.rpt
	@grep -qx 'reset_xcheck: PASS' $(REPORTS)/reset_xcheck_netlist.rpt

# One reset edge is shorter than the two-stage reset tree
reset-xcheck-bad: $(RESET_DIR)/reset_xcheck.vvp
	@mkdir -p $(REPORTS)
	vvp -n $< +reset_edges=1 > $(RESET_DIR)/rtl_bad.log
	@grep -E '^reset_xcheck:' $(RESET_DIR)/rtl_bad.log | tee $(REPORTS)/reset_xcheck_bad.rpt
	@grep -qx 'reset_xcheck: FAIL' $(REPORTS)/reset_xcheck_bad.rpt
	@echo "reset-xcheck-bad: the check failed on the short reset, as it must"

# ============================================================================
# Clock tree figures
# ============================================================================

# One session per mode and corner, each with the corner's extracted
# parasitics. The flow's own extraction stands in for both corners until a
# sign-off run has made the corner files.
CLOCK_SESSIONS = func_ss func_ff shift_ss shift_ff

# Every session runs, and the target fails after them if any failed.
clock-figures: $(CLOCK_DATABASE)
	-$(MAKE) --no-print-directory -k -f flow/flow.mk -f scripts/measure.mk $(addprefix clock-figures-,$(CLOCK_SESSIONS))
	@for session in $(CLOCK_SESSIONS); do \
	  grep -qx 'clock_figures: PASS' $(REPORTS)/clock_figures_$$session.rpt || { echo "clock-figures: $$session failed"; exit 1; }; \
	done

clock-figures-func_%:
	$(call measure_script,clock_figures,$(CLOCK_DATABASE),clock_figures_func_$*,MEASURE_MODE=func MEASURE_CORNER=$(call upper,$*) MEASURE_SPEF=$(abspath $(CLOCK_SPEF_$(call upper,$*))))

clock-figures-shift_%:
	$(call measure_script,clock_figures,$(CLOCK_DATABASE),clock_figures_shift_$*,MEASURE_MODE=shift MEASURE_CORNER=$(call upper,$*) MEASURE_SPEF=$(abspath $(CLOCK_SPEF_$(call upper,$*))))

upper = $(subst s,S,$(subst f,F,$(1)))

# tests/cases/bad_scan_enable.tcl cuts one scan flop's SE pin from the
# scan-enable tree, so the shift session's scan-enable figures must fail.
clock-figures-scan-enable-bad: $(CLOCK_DATABASE)
	! $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/measure.mk clock-figures-scan-enable-bad-run
	@grep -q '^clock_figures: shift SS 1 of .* SE pins have no arrival from scan_en' $(REPORTS)/clock_figures_scan_enable_bad.rpt
	@grep -qx 'clock_figures: FAIL' $(REPORTS)/clock_figures_scan_enable_bad.rpt
	@echo "clock-figures-scan-enable-bad: the figures failed on the cut SE pin, as they must"

.PHONY: clock-figures-scan-enable-bad-run
clock-figures-scan-enable-bad-run:
	$(call measure_script,clock_figures,$(CLOCK_DATABASE),clock_figures_scan_enable_bad,MEASURE_MODE=shift MEASURE_CORNER=SS MEASURE_SPEF=$(abspath $(CLOCK_SPEF_SS)) FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_scan_enable.tcl)

# The SS parasitics are missing, so no figure can be taken.
clock-figures-bad: $(CLOCK_DATABASE)
	! $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/measure.mk clock-figures-bad-run
	@grep -qx 'clock_figures: FAIL' $(REPORTS)/clock_figures_bad.rpt
	@echo "clock-figures-bad: the figures failed without parasitics, as they must"

.PHONY: clock-figures-bad-run
clock-figures-bad-run:
	$(call measure_script,clock_figures,$(CLOCK_DATABASE),clock_figures_bad,MEASURE_MODE=func MEASURE_CORNER=SS MEASURE_SPEF=$(abspath $(MEASURE_DIR))/missing.spef)

# ============================================================================
# Bus plan
# ============================================================================

# Setup is taken in the SS session and hold in the FF session, and the
# table joins their rows.
BUS_PLAN_ROWS = $(abspath $(MEASURE_DIR))/bus_plan

bus-plan: $(BUS_PLAN_DATABASE)
	@mkdir -p $(MEASURE_DIR)
	$(call measure_script,bus_plan,$<,bus_plan_ss,MEASURE_CORNER=SS MEASURE_SPEF=$(abspath $(BUS_PLAN_SPEF_SS)) BUS_PLAN_ROWS=$(BUS_PLAN_ROWS)_ss.tsv)
	$(call measure_script,bus_plan,$<,bus_plan_ff,MEASURE_CORNER=FF MEASURE_SPEF=$(abspath $(BUS_PLAN_SPEF_FF)) BUS_PLAN_ROWS=$(BUS_PLAN_ROWS)_ff.tsv)
	tclsh scripts/bus_plan_table.tcl $(BUS_PLAN_ROWS)_ss.tsv $(BUS_PLAN_ROWS)_ff.tsv $(abspath $(BUS_PLAN_FILE)) $< $(BUS_PLAN_RUN) \
	  | tee $(REPORTS)/bus_plan_table.rpt
	@grep -qx 'bus_plan_table: DONE' $(REPORTS)/bus_plan_table.rpt

# tests/cases/bad_bus_station.tcl renames the east port registers, so one
# station of the fill bus is missing.
bus-plan-bad: $(BUS_PLAN_DATABASE)
	! $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/measure.mk bus-plan-bad-run
	@grep -qx 'bus_plan: FAIL' $(REPORTS)/bus_plan_bad.rpt
	@echo "bus-plan-bad: the table failed on the missing station, as it must"

.PHONY: bus-plan-bad-run
bus-plan-bad-run:
	@mkdir -p $(MEASURE_DIR)
	$(call measure_script,bus_plan,$(BUS_PLAN_DATABASE),bus_plan_bad,MEASURE_CORNER=SS MEASURE_SPEF=$(abspath $(BUS_PLAN_SPEF_SS)) BUS_PLAN_ROWS=$(BUS_PLAN_ROWS)_bad.tsv FLOW_DAMAGE=$(CURDIR)/tests/cases/bad_bus_station.tcl)
