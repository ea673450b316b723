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

.PHONY: clock-report check-taps ir-map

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
