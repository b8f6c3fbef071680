# ============================================================================
# Makefile : build, test and sign-off targets of fba_slice
# ============================================================================

SHELL      := /bin/bash
SIGNOFF    ?= signoff
CONFIG     := signoff/fba_slice.toml
ECO_CONFIG := signoff/fba_slice_eco.toml

.PHONY: all lint bench mutants coverage ci signoff signoff-base measurements release clean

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

# The ECO database is the one handed off, so the whole sign-off run and the
# project's own measurements are made on it. The base run's sign-off is kept
# as a target of its own.
signoff: measurements
	$(SIGNOFF) run $(ECO_CONFIG)

signoff-base: final
	$(SIGNOFF) run $(CONFIG) --out build/signoff/fba_slice_base

measurements: eco
	$(MAKE) --no-print-directory eco-reports reset-xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory bus-plan BUS_PLAN_DATABASE=$(ECO_RESULTS)/6_final.odb

release: measurements
	$(SIGNOFF) run $(ECO_CONFIG) --release

clean:
	rm -rf build/flow build/signoff
