# Post-layout checks

FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/reconstructor/columns
CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_OUT ?= build/checks
CHECK_OPENROAD := openroad -exit -no_splash -no_init

# Clock report settings
# Parasitics come from the SPEF of each corner when one is given, and are
# estimated from placement otherwise.
CLOCK_SDC ?= constraints/func.sdc
SPEF_SLOW ?=
SPEF_FAST ?=
FLOW_MAKE ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
CLOCK_LIBS_SLOW = $(shell $(FLOW_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CLOCK_LIBS_FAST = $(shell $(FLOW_MAKE) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# Drop map settings
# IR_RUN is the --out folder of a sign-off run that included the drop check.
IR_RUN ?= build/signoff/reconstructor
IR_MAP ?= $(CHECKS_OUT)/ir_map.png
IR_MAP_OWN ?= $(CHECKS_OUT)/ir_map_own_scale.png
PYTHON ?= python3

.PHONY: clock-report check-taps ir-map clock-drop

# Report insertion delay, skew and macro clocks, one corner a session
clock-report:
	@set -o pipefail; mkdir -p $(CHECKS_OUT); status=0; \
	CLOCK_DB=$(CHECK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=slow CLOCK_LIBS="$(CLOCK_LIBS_SLOW)" CLOCK_SPEF=$(SPEF_SLOW) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clock_report_slow.log | grep '^clock_report:' || status=1; \
	CLOCK_DB=$(CHECK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=fast CLOCK_LIBS="$(CLOCK_LIBS_FAST)" CLOCK_SPEF=$(SPEF_FAST) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_OUT)/clock_report_fast.log | grep '^clock_report:' || status=1; \
	exit $$status

# Check the supply taps against the grid and the sign-off sources
check-taps:
	@set -o pipefail; mkdir -p $(CHECKS_OUT); \
	TAPS_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_taps.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/check_taps.log | grep '^check_taps:'

# Map the worst drop of each rail
# A second map spans the worst drop itself, since the limit's scale shows no
# hot spot at a third of it.
ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --png $(IR_MAP)
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --png $(IR_MAP_OWN) --own-scale

# Read the drop at the macros' heads and at every cluster of clock cells
clock-drop:
	@set -o pipefail; mkdir -p $(CHECKS_OUT); \
	CELLS_DB=$(CHECK_DB) CELLS_CSV=$(CHECKS_OUT)/clock_cells.csv $(CHECK_OPENROAD) -threads 2 scripts/clock_cells.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/clock_cells.log | grep '^clock_cells:'; \
	$(PYTHON) scripts/clock_drop.py $(IR_RUN) --cells $(CHECKS_OUT)/clock_cells.csv --table $(CHECKS_OUT)/clock_clusters.csv \
	  | tee $(CHECKS_OUT)/clock_drop.log

# Skew budget settings
# The tree stage's arrivals take the flow's placement estimate, with its
# clock wire values where the flow sets them; the routed ones take the
# sign-off extraction of the same corner.
TREE_DB ?= $(FLOW_RESULTS)/4_1_cts.odb
SKEW_OUT ?= $(CHECKS_OUT)/skew
CLOCK_WIRE_RC ?= $(shell $(FLOW_MAKE) print-CLOCK_WIRE_RC | sed -n 's/^CLOCK_WIRE_RC: //p')
RC_SCALE_SLOW ?= $(shell $(FLOW_MAKE) print-RC_SCALE_SLOW | sed -n 's/^RC_SCALE_SLOW: //p')
RC_SCALE_FAST ?= $(shell $(FLOW_MAKE) print-RC_SCALE_FAST | sed -n 's/^RC_SCALE_FAST: //p')

# Area table settings
AREA_STAGES ?= 2_floorplan 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 6_final
AREA_OUT ?= $(CHECKS_OUT)/area

.PHONY: skew-budget area-table

# Tabulate clock arrivals by tap, tree stage against routed, per corner
skew-budget:
	@set -o pipefail; mkdir -p $(SKEW_OUT); \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_SLOW)"; scale=$(RC_SCALE_SLOW); spef=$(SPEF_SLOW); \
	  else libs="$(CLOCK_LIBS_FAST)"; scale=$(RC_SCALE_FAST); spef=$(SPEF_FAST); fi; \
	  [ -n "$$spef" ] || { echo "skew-budget: FAIL no SPEF for the $$corner corner"; exit 1; }; \
	  clock_rc=(); [ -z "$(CLOCK_WIRE_RC)" ] || clock_rc=(ARRIVALS_CLOCK_RC="$(CLOCK_WIRE_RC)"); \
	  env "$${clock_rc[@]}" ARRIVALS_DB=$(TREE_DB) ARRIVALS_SDC=$(CLOCK_SDC) ARRIVALS_LIBS="$$libs" ARRIVALS_RC_SCALE=$$scale \
	    ARRIVALS_CSV=$(SKEW_OUT)/tree_$$corner.csv $(CHECK_OPENROAD) scripts/clock_arrivals.tcl 2>&1 \
	    | tee $(SKEW_OUT)/tree_$$corner.log | grep '^clock_arrivals:'; \
	  ARRIVALS_DB=$(CHECK_DB) ARRIVALS_SDC=$(CLOCK_SDC) ARRIVALS_LIBS="$$libs" ARRIVALS_SPEF=$$spef \
	    ARRIVALS_CSV=$(SKEW_OUT)/routed_$$corner.csv $(CHECK_OPENROAD) scripts/clock_arrivals.tcl 2>&1 \
	    | tee $(SKEW_OUT)/routed_$$corner.log | grep '^clock_arrivals:'; \
	  echo "skew-budget: $$corner corner"; \
	  $(PYTHON) scripts/clock_budget.py $(SKEW_OUT)/tree_$$corner.csv $(SKEW_OUT)/routed_$$corner.csv \
	    | tee $(SKEW_OUT)/budget_$$corner.txt; \
	done

# Tabulate standard-cell area by class at each saved stage
area-table:
	@set -o pipefail; mkdir -p $(AREA_OUT); previous=; \
	for stage in $(AREA_STAGES); do \
	  echo "area-table: $$stage"; \
	  AREA_DB=$(FLOW_RESULTS)/$$stage.odb AREA_PREVIOUS=$$previous $(CHECK_OPENROAD) scripts/area_classes.tcl 2>&1 \
	    | tee $(AREA_OUT)/$$stage.log | grep '^area_classes:'; \
	  previous=$(FLOW_RESULTS)/$$stage.odb; \
	done
