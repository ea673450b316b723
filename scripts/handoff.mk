# Hand-off views and integration tables

# Signed layout
# The database and GDS are the ones that the sign-off configuration names,
# so the views follow it to a new layout. The parasitics are sign-off's own
# extraction of that database.
HANDOFF_CONFIG ?= signoff/reconstructor.toml
HANDOFF_ODB ?= $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' $(HANDOFF_CONFIG))
HANDOFF_GDS ?= $(shell sed -n 's/^gds *= *"\(.*\)"/\1/p' $(HANDOFF_CONFIG))
# The netlist is the one that sign-off exports from the same database: the
# flow's 6_final.v leaves out the antenna diodes, whose pins the parasitics
# name (1,064 of them on release 1.0), so it reads back with a warning for each.
HANDOFF_NETLIST ?= $(HANDOFF_PARASITICS)/../layout/final.v
HANDOFF_PARASITICS ?= build/signoff/reconstructor/parasitics
HANDOFF_IR ?= build/signoff/reconstructor/ir
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Corners and modes
HANDOFF_SLOW := slow_1p08V_125C
HANDOFF_TYP := typ_1p20V_25C
HANDOFF_FAST := fast_1p32V_m40C
HANDOFF_MODEL_CORNERS := $(HANDOFF_SLOW) $(HANDOFF_FAST)
HANDOFF_SPEF_CORNERS := $(HANDOFF_SLOW) $(HANDOFF_TYP) $(HANDOFF_FAST)
HANDOFF_MODES := func shift capture mbist
HANDOFF_LIBS_$(HANDOFF_SLOW) = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
HANDOFF_LIBS_$(HANDOFF_TYP) = $(shell $(ORFS) print-TYP_LIB_FILES | sed -n 's/^TYP_LIB_FILES: //p')
HANDOFF_LIBS_$(HANDOFF_FAST) = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

HANDOFF_OPENROAD := openroad -exit -no_splash -no_init -threads 1
HANDOFF_STA := sta -no_splash -exit
HANDOFF_WRITE_VIEW := scripts/handoff/write_view.sh
HANDOFF_READ_BACK := scripts/handoff/read_back.sh

# Views
HANDOFF_VIEWS := $(HANDOFF_OUT)/reconstructor.gds $(HANDOFF_OUT)/reconstructor.v \
  $(HANDOFF_OUT)/reconstructor.lef \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_OUT)/reconstructor_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_OUT)/reconstructor_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/reconstructor_$(mode).sdc)

# Read-back sessions
# Every mode is read at the slow and the fast corner, and the typical
# parasitics with the functional mode.
HANDOFF_READS := $(HANDOFF_WORK)/read/gds.ok \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_WORK)/read/abstract_$(corner).ok) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/read/timing_$(mode)_$(corner).ok)) \
  $(HANDOFF_WORK)/read/timing_func_$(HANDOFF_TYP).ok

.PHONY: handoff handoff-views handoff-read integration-tables

# Build every view, read each back, and add the activity
handoff: activity handoff-read
	@set -- $(HANDOFF_OUT)/activity.*; \
	if [ ! -s "$$1" ]; then \
	  echo "handoff: FAIL no activity file $(HANDOFF_OUT)/activity.* after 'make activity'"; exit 1; \
	fi; \
	echo "handoff: activity $$*"; \
	echo "handoff: PASS, views in $(HANDOFF_OUT)"

handoff-views: $(HANDOFF_VIEWS)

handoff-read: $(HANDOFF_READS)

# Check the inputs
$(HANDOFF_WORK)/inputs.ok: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)
	@mkdir -p $(@D)
	@echo "handoff: database $(HANDOFF_ODB)"
	@echo "handoff: netlist $(HANDOFF_NETLIST)"
	@echo "handoff: parasitics from sign-off's extraction in $(HANDOFF_PARASITICS)"
	@touch $@

$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST):
	@echo "handoff: FAIL missing input $@"; exit 1

$(HANDOFF_PARASITICS)/%.spef:
	@echo "handoff: FAIL missing input $@"; exit 1

# Copy the layout, netlist and parasitics
$(HANDOFF_OUT)/reconstructor.gds: $(HANDOFF_GDS) $(HANDOFF_WORK)/inputs.ok
	cp $< $@

$(HANDOFF_OUT)/reconstructor.v: $(HANDOFF_NETLIST) $(HANDOFF_WORK)/inputs.ok
	cp $< $@

$(HANDOFF_OUT)/reconstructor_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_WORK)/inputs.ok
	cp $< $@

# Write the abstract
$(HANDOFF_OUT)/reconstructor.lef: $(HANDOFF_WORK)/inputs.ok scripts/handoff/abstract.tcl
	@HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ \
	  $(HANDOFF_WRITE_VIEW) $(HANDOFF_WORK)/abstract.log $@ $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl

# Make the model constraints free of driving cells
# The timing model would count the input driver into every arc from a
# port, so the chip would see it twice.
$(HANDOFF_WORK)/model/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/common.sdc > $(@D)/common.sdc
	sed 's|^source constraints/common.sdc$$|source $(@D)/common.sdc|' constraints/func.sdc > $@
	@if grep -q set_driving_cell $(@D)/common.sdc $@ || ! grep -q '^source $(@D)/common.sdc$$' $@; then \
	  echo "handoff: FAIL the model constraints still hold a driving cell or miss common.sdc"; rm -f $@; exit 1; \
	fi

# Write a timing model, one corner a session
$(HANDOFF_OUT)/reconstructor_%.lib: $(HANDOFF_WORK)/inputs.ok $(HANDOFF_WORK)/model/func.sdc scripts/handoff/timing_model.tcl
	@HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$*.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/model/func.sdc HANDOFF_LIB=$@ HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_WRITE_VIEW) $(HANDOFF_WORK)/model_$*.log $@ $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl

# Flatten the constraints of a mode
$(HANDOFF_OUT)/reconstructor_%.sdc: $(HANDOFF_OUT)/reconstructor.v $(HANDOFF_OUT)/reconstructor_$(HANDOFF_SLOW).spef \
  constraints/%.sdc constraints/common.sdc scripts/handoff/write_sdc.tcl
	@HANDOFF_MODE=$* HANDOFF_MODE_SDC=$@ HANDOFF_NETLIST=$(HANDOFF_OUT)/reconstructor.v \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/reconstructor_$(HANDOFF_SLOW).spef HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SLOW))" \
	  $(HANDOFF_WRITE_VIEW) $(HANDOFF_WORK)/sdc_$*.log $@ $(HANDOFF_STA) scripts/handoff/write_sdc.tcl

# Read the GDS back
$(HANDOFF_WORK)/read/gds.ok: $(HANDOFF_OUT)/reconstructor.gds scripts/handoff/read_gds.py
	@mkdir -p $(@D); rm -f $@
	@$(HANDOFF_READ_BACK) $(@D)/gds.log klayout -b -r scripts/handoff/read_gds.py -rd gds=$< -rd top=reconstructor
	@touch $@

# Read the abstract and a timing model back under a wrapper
$(HANDOFF_WORK)/top.v: $(HANDOFF_OUT)/reconstructor.v scripts/handoff/block_top.py
	python3 scripts/handoff/block_top.py $< $@

$(HANDOFF_WORK)/read/abstract_%.ok: $(HANDOFF_OUT)/reconstructor.lef $(HANDOFF_OUT)/reconstructor_%.lib \
  $(HANDOFF_WORK)/top.v scripts/handoff/read_abstract.tcl
	@mkdir -p $(@D); rm -f $@
	@HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_OUT)/reconstructor.lef \
	  HANDOFF_LIB=$(HANDOFF_OUT)/reconstructor_$*.lib HANDOFF_TOP=$(HANDOFF_WORK)/top.v \
	  $(HANDOFF_READ_BACK) $(@D)/abstract_$*.log $(HANDOFF_OPENROAD) scripts/handoff/read_abstract.tcl
	@touch $@

# Read the netlist, parasitics and constraints back
define handoff_timing_read
$(HANDOFF_WORK)/read/timing_$(1)_$(2).ok: $(HANDOFF_OUT)/reconstructor.v $(HANDOFF_OUT)/reconstructor_$(2).spef \
  $(HANDOFF_OUT)/reconstructor_$(1).sdc scripts/handoff/read_timing.tcl
	@mkdir -p $$(@D); rm -f $$@
	@HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_OUT)/reconstructor.v HANDOFF_SPEF=$(HANDOFF_OUT)/reconstructor_$(2).spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_OUT)/reconstructor_$(1).sdc HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" \
	  $(HANDOFF_READ_BACK) $$(@D)/timing_$(1)_$(2).log $(HANDOFF_STA) scripts/handoff/read_timing.tcl
	@touch $$@
endef
$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing_read,$(mode),$(corner)))))
$(eval $(call handoff_timing_read,func,$(HANDOFF_TYP)))

# Integration tables
# The tables of doc/integration.rst come from the same layout, netlist and
# sign-off run as the views, so they are written again for every layout.
HANDOFF_TABLES := $(HANDOFF_WORK)/tables

# Measure the clock at the port registers of one corner
define handoff_port_clock
	@HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_OUT)/reconstructor.v \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/reconstructor_$(1).spef PORT_CLOCK_TABLE=$(HANDOFF_TABLES)/port_clock_$(1).tsv \
	  $(HANDOFF_STA) scripts/handoff/port_clock.tcl > $(HANDOFF_TABLES)/port_clock_$(1).log 2>&1 || true
	@grep '^port_clock:' $(HANDOFF_TABLES)/port_clock_$(1).log || true
	@if grep -qE '^(Error|Warning)' $(HANDOFF_TABLES)/port_clock_$(1).log \
	  || ! grep -q '^port_clock: PASS' $(HANDOFF_TABLES)/port_clock_$(1).log; then \
	  grep -m5 -E '^(Error|Warning)' $(HANDOFF_TABLES)/port_clock_$(1).log; \
	  echo "integration-tables: FAIL clock arrivals at $(1)"; exit 1; \
	fi

endef

integration-tables: $(HANDOFF_WORK)/inputs.ok $(HANDOFF_OUT)/reconstructor.v \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_OUT)/reconstructor_$(corner).spef)
	@mkdir -p $(HANDOFF_TABLES)
	@set -o pipefail; PIN_DB=$(HANDOFF_ODB) PIN_TABLE=doc/integration_pins.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff/pin_table.tcl 2>&1 | tee $(HANDOFF_TABLES)/pins.log | grep '^pin_table:'
	@set -o pipefail; SPARE_DB=$(HANDOFF_ODB) SPARE_TABLE=doc/integration_spares.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff/spare_table.tcl 2>&1 | tee $(HANDOFF_TABLES)/spares.log | grep '^spare_table:'
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_port_clock,$(corner)))
	python3 scripts/handoff/tables.py clock --output doc/integration_clock.rst \
	  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(firstword $(subst _, ,$(corner)))=$(HANDOFF_TABLES)/port_clock_$(corner).tsv)
	python3 scripts/handoff/tables.py taps --config $(HANDOFF_CONFIG) --ir $(HANDOFF_IR) doc/integration_taps.rst
	python3 tests/scan/trace_chains.py $(HANDOFF_OUT)/reconstructor.v $(HANDOFF_TABLES)/chains.txt > $(HANDOFF_TABLES)/chains.log
	python3 scripts/handoff/tables.py chains $(HANDOFF_TABLES)/chains.txt doc/integration_chains.rst
