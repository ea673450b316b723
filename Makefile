# Event reconstructor build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/reconstructor.toml

.PHONY: all test cases model-test bench turnaround clock-gates xprop signoff-function early signoff layout-checks clean

all: place

# Reference model and cases
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbench on the RTL (the team's quick run; signoff runs its own)
bench:
	tb/run_bench.sh

# Pass turnaround on the workload, at most 7 cycles
turnaround:
	tests/turnaround/run.sh

# Clock gate edges on every bench run
clock-gates:
	tests/clock_gates/run.sh

# Four-state check that no control output is unknown after reset
xprop:
	tests/xprop/run.sh

# Sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants

include flow/flow.mk
include tests/scan/scan.mk
include scripts/checks.mk
include tests/xprop/xprop.mk
include tests/virus/virus.mk
include tests/bist/bist.mk
include scripts/handoff.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Continuous-integration test command
test: model-test signoff-function turnaround clock-gates xprop ci-place early check-floorplan scan-shift
	@echo "test: 9 passed, 0 failed"

# Full sign-off
# Builds the layout to GDS, runs every sign-off check and then the
# project's own checks on the same layout. Each part runs even when an
# earlier one fails, and the target fails if any did.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
# instead of comparing them, for a release run whose layout moved them;
# the file is then committed with the run.
SIGNOFF_OUT := build/signoff/reconstructor
SIGNOFF_RECORD ?=
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	exit $$status

# The project's own checks on the final layout
layout-checks:
	@mkdir -p build/checks; status=0; \
	$(MAKE) --no-print-directory clock-report CHECK_DB=$(FINAL_ODB) \
	  SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory check-taps CHECK_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory ir-map IR_RUN=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-drop CHECK_DB=$(FINAL_ODB) IR_RUN=$(SIGNOFF_OUT) || status=1; \
	CHECK_DESIGN=$(FINAL_ODB) $(OPENROAD_BATCH) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/checks/check_floorplan_final.log | grep '^check_floorplan:' || status=1; \
	CHECK_DESIGN=$(FINAL_ODB) $(OPENROAD_BATCH) scripts/check_idcode.tcl 2>&1 \
	  | tee build/checks/check_idcode_final.log | grep '^check_idcode:' || status=1; \
	SCAN_DB=$(FINAL_ODB) tests/scan/run.sh || status=1; \
	tests/turnaround/run.sh || status=1; \
	tests/xprop/run.sh || status=1; \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(SIGNOFF_OUT)/layout/final.v || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/bench build/signoff

# Layout picture for the README, from the final database with its wires
doc/layout.png: $(FINAL_ODB) scripts/layout_picture.tcl
	mkdir -p build/picture
	LAYOUT_DB=$(FINAL_ODB) LAYOUT_ROUTING=1 LAYOUT_PNG=$(abspath build/picture/final.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl
	convert build/picture/final.png -resize 800x -colors 32 $@
