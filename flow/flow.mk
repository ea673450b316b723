# Physical flow, from synthesis to GDS

FLOW_CONFIG := flow/config.mk
FLOW_WORK := build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/reconstructor/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/reconstructor/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/reconstructor/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
MODES := func shift capture mbist

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD_BATCH := openroad -exit -no_splash -no_init

# The flow's slow-corner Liberty, asked of ORFS only when a recipe needs it
FLOW_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

.PHONY: synth floorplan place cts route final ci-place check-floorplan flow-reports restamp

# Date committed files by their last commit
# Each stage is then redone only when an input's content changed.
restamp:
	@scripts/restamp.sh

synth: restamp
	$(ORFS) synth

floorplan: restamp
	$(ORFS) floorplan

place: restamp
	$(ORFS) place

# Clock tree, routing, fill and GDS, each stage saving its database
cts: restamp
	$(ORFS) cts

route: restamp
	$(ORFS) route

final: restamp
	$(ORFS) finish
	RENAME_DB=$(FINAL_ODB) $(OPENROAD_BATCH) scripts/rename_nets.tcl | grep '^rename_nets:'

# Placement with the landing checks
# Every mode must read its constraints without a dead pattern and leave no
# endpoint unconstrained, and the layout must have legal macros and every
# supply pin on the grid.
ci-place: place
	@set -o pipefail; status=0; \
	for mode in $(MODES); do \
	  MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	    $(OPENROAD_BATCH) flow/check_modes.tcl 2>&1 | tee $(FLOW_LOGS)/check_$$mode.log | grep '^check:' || status=1; \
	done; \
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_BATCH) flow/check_layout.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_layout.log | grep '^check:' || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: place
	@set -o pipefail; CHECK_DESIGN=$(PLACED_ODB) $(OPENROAD_BATCH) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan.log | grep '^check_floorplan:'

# Slack per mode, region density and the grid read path
flow-reports: place
	@set -o pipefail; for mode in $(MODES); do \
	  MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	    $(OPENROAD_BATCH) flow/report_modes.tcl > $(FLOW_REPORTS)/placed_$$mode.rpt 2>&1 || exit 1; \
	  grep '^report:' $(FLOW_REPORTS)/placed_$$mode.rpt; \
	done
	@set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_BATCH) flow/report_regions.tcl 2>&1 \
	  | tee $(FLOW_REPORTS)/placed_regions.rpt | grep '^report:'
