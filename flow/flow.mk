# Physical flow, from synthesis to GDS

FLOW_CONFIG := flow/config.mk
FLOW_WORK := build/flow
FLOW_VARIANT ?= columns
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

.PHONY: synth floorplan place cts grt route final ci-place check-floorplan flow-reports restamp

# Hooks of each stage
# A stage whose hooks changed is redone (scripts/stage_hooks.sh).
STAGE_HOOKS := \
  1_1_yosys_canonicalize.rtlil:flow/synth_collars.tcl \
  2_1_floorplan:flow/keep_cells.tcl,flow/scan_replace.tcl,flow/tracks.tcl,flow/fastroute.tcl,flow/layer_rc.tcl \
  2_2_floorplan_macro:flow/macros.tcl,flow/geometry.tcl \
  2_3_floorplan_tapcell:flow/tapcell.tcl \
  2_4_floorplan_pdn:flow/pdn.tcl,flow/pdn_finish.tcl \
  3_1_place_gp_skip_io:flow/pin_registers.tcl \
  3_2_place_iop:flow/pins.tcl \
  3_3_place_gp:flow/place_global_finish.tcl,flow/regions.tcl,flow/waveform_compare.tcl,flow/scan_stitch.tcl,flow/tie_share.tcl,flow/idcode_place.tcl,flow/spares.tcl \
  3_4_place_resized:flow/place_repair.tcl \
  3_5_place_dp:flow/place_finish.tcl \
  4_1_cts:flow/clock_tree.tcl,flow/clock_finish.tcl,constraints/flow.sdc \
  5_1_grt:flow/route_hold.tcl,flow/route_report.tcl \
  5_2_route:flow/route_layers.tcl \
  5_3_fillcell:flow/eco.tcl,flow/eco_again.tcl,flow/extract.tcl,flow/eco_route.tcl \
  6_final:flow/pdn_vias.tcl
STAGE_CHECK := scripts/stage_hooks.sh check $(FLOW_RESULTS) $(STAGE_HOOKS)
STAGE_RECORD := scripts/stage_hooks.sh record $(FLOW_RESULTS) $(STAGE_HOOKS)

# Date committed files by their last commit
# Each stage is then redone only when an input's content changed.
restamp:
	@scripts/restamp.sh
	@$(STAGE_CHECK)

synth: restamp
	status=0; $(ORFS) synth || status=$$?; $(STAGE_RECORD); exit $$status

floorplan: restamp
	status=0; $(ORFS) floorplan || status=$$?; $(STAGE_RECORD); exit $$status

place: restamp
	status=0; $(ORFS) place || status=$$?; $(STAGE_RECORD); exit $$status

# Clock tree, routing, fill and GDS, each stage saving its database
cts: restamp
	status=0; $(ORFS) cts || status=$$?; $(STAGE_RECORD); exit $$status

# Global route alone, to judge a placement before detailed routing
grt: restamp
	status=0; $(ORFS) grt || status=$$?; $(STAGE_RECORD); exit $$status

route: restamp
	status=0; $(ORFS) route || status=$$?; $(STAGE_RECORD); exit $$status

final: restamp
	status=0; $(ORFS) finish || status=$$?; $(STAGE_RECORD); exit $$status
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
	@set -o pipefail; CHECK_DESIGN=$(PLACED_ODB) $(OPENROAD_BATCH) scripts/check_idcode.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_idcode.log | grep '^check_idcode:'

# Slack per mode, region density and the grid read path
flow-reports: place
	@set -o pipefail; for mode in $(MODES); do \
	  MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	    $(OPENROAD_BATCH) flow/report_modes.tcl > $(FLOW_REPORTS)/placed_$$mode.rpt 2>&1 || exit 1; \
	  grep '^report:' $(FLOW_REPORTS)/placed_$$mode.rpt; \
	done
	@set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_BATCH) flow/report_regions.tcl 2>&1 \
	  | tee $(FLOW_REPORTS)/placed_regions.rpt | grep '^report:'
