# ============================================================================
# Makefile : build, test and sign-off targets of fba_slice
# ============================================================================

SHELL      := /bin/bash
SIGNOFF    ?= signoff
CONFIG     := signoff/fba_slice.toml
ECO_CONFIG := signoff/fba_slice_eco.toml

.PHONY: all lint bench bench-misses rate-split mutants coverage ci signoff signoff-base measurements release clean

all: place

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------

# The clock gate cell gets a port-only stub, made at run time
lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);\nassign GCLK = CLK;\nendmodule\n' > build/lint/icg_stub.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN \
	  -Wno-UNUSEDSIGNAL --top-module fba_slice $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_32x46.v \
	  build/lint/icg_stub.v

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench runs that fail on the current RTL, kept out of the sign-off runs and
# listed as misses in the specification's known limitations. They use the
# bench that the bench check compiled, and the target fails while any of
# them fails.
BENCH_BINARY  := build/signoff/bench/bench/obj/bench
BENCH_SOURCES := design.json $(wildcard rtl/*.sv) tb/fba_model.sv tb/fba_slice_tb.sv
BENCH_MISSES  := burst_rate

$(BENCH_BINARY): $(BENCH_SOURCES)
	$(MAKE) bench

bench-misses: $(BENCH_BINARY)
	mkdir -p build/bench_misses
	failed=0; \
	for run in $(BENCH_MISSES); do \
	  $(BENCH_BINARY) +verilator+seed+1 +test=$$run +period_ns=1 > build/bench_misses/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/bench_misses/$$run.log | tail -1); \
	  echo "bench-misses: $$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench-misses: $$failed of $(words $(BENCH_MISSES)) runs fail"; \
	[ $$failed -eq 0 ]

# Lost-cycle split of the rate_mix windows. The probe reads sequencer
# signals by hierarchical reference, so it is bound only in this build and
# never in the sign-off bench.
RATE_SPLIT         := build/rate_split
RATE_SPLIT_THREADS ?= 3

rate-split: $(BENCH_SOURCES) tb/rate_probe.sv tb/sim_models.sv
	mkdir -p $(RATE_SPLIT)
	verilator --binary --timing -j $(RATE_SPLIT_THREADS) --top-module fba_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(RATE_SPLIT)/obj -o rate_split \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/sim_models.sv tb/fba_model.sv tb/fba_slice_tb.sv tb/rate_probe.sv > $(RATE_SPLIT)/build.log 2>&1
	$(RATE_SPLIT)/obj/rate_split +verilator+seed+1 +test=rate_mix +period_ns=1 > $(RATE_SPLIT)/rate_mix.log 2>&1
	grep -E '^(MIX|BENCH)' $(RATE_SPLIT)/rate_mix.log
	grep -qx 'BENCH PASS' $(RATE_SPLIT)/rate_mix.log

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include scripts/measure.mk
-include trials/trials.mk

# Layout picture of a stage's database, such as build/.../3_place_layout.png
$(REPORTS)/%_layout.png: $(RESULTS)/%.odb scripts/dump_placement.tcl scripts/layout_picture.py
	FLOW_DATABASE=$< PLACEMENT_FILE=$(REPORTS)/$*.placement openroad -no_splash -exit scripts/dump_placement.tcl | grep -x 'dump_placement: DONE'
	python3 scripts/layout_picture.py $(REPORTS)/$*.placement $@

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci:
	bash .ci/steps.sh

# The ECO database is the one handed off. Sign-off runs on it first, so that
# the clock figures and the bus plan take its extraction of each corner and
# the hand-off views its parasitics. The measurements and the views are made
# whatever the verdict, and the target fails if anything failed. The base
# run's sign-off is kept as a target of its own.
SIGNOFF_PARASITICS = build/signoff/fba_slice_eco/parasitics
ECO_MEASURES = SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb \
  CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb \
  CLOCK_SPEF_SS=$(SIGNOFF_PARASITICS)/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_PARASITICS)/FF.spef \
  BUS_PLAN_DATABASE=$(ECO_RESULTS)/6_final.odb \
  BUS_PLAN_SPEF_SS=$(SIGNOFF_PARASITICS)/SS.spef BUS_PLAN_SPEF_FF=$(SIGNOFF_PARASITICS)/FF.spef

signoff: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --record || status=$$?; \
	$(MAKE) --no-print-directory measurements handoff $(ECO_MEASURES) || status=1; \
	exit $$status

release: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --release || status=$$?; \
	$(MAKE) --no-print-directory measurements handoff $(ECO_MEASURES) || status=1; \
	exit $$status

signoff-base: final
	$(SIGNOFF) run $(CONFIG) --out build/signoff/fba_slice_base

measurements: eco
	$(MAKE) --no-print-directory eco-reports reset-xcheck
	$(MAKE) --no-print-directory scan-shift $(ECO_MEASURES)
	$(MAKE) --no-print-directory clock-figures $(ECO_MEASURES)
	$(MAKE) --no-print-directory bus-plan $(ECO_MEASURES)

clean:
	rm -rf build/flow build/signoff
