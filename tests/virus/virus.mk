# Power-virus check, activity and power split

# Layout and sign-off run
# The defaults are the layout that the sign-off configuration names and the
# output of its last whole run.
POWER_DB ?= $(FLOW_RESULTS)/6_final.odb
# Sign-off's export of the final database, as for the BIST run
ACTIVITY_NETLIST ?= build/signoff/reconstructor/layout/final.v
SIGNOFF_RUN ?= build/signoff/reconstructor
POWER_CORNER ?= typ_1p20V_25C
POWER_SPEF ?= $(SIGNOFF_RUN)/parasitics/$(POWER_CORNER).spef
POWER_REFERENCE ?= $(SIGNOFF_RUN)/power/instances.tsv
POWER_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(POWER_CORNER).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(POWER_CORNER).lib
POWER_SDC ?= constraints/func.sdc
ACTIVITY_FILE ?= build/handoff/activity.saif
VIRUS_OUT ?= build/virus

.PHONY: virus activity power-split

# Judge the workload against the power-virus definition on the RTL
virus:
	tests/virus/run.sh

# Write the steady window's activity of the final netlist
activity: $(ACTIVITY_FILE)

$(ACTIVITY_FILE): $(ACTIVITY_NETLIST) tb/reconstructor_tb.sv tests/virus/activity_probe.sv tests/cases/workload.beats.hex
	ACTIVITY_NETLIST=$(ACTIVITY_NETLIST) ACTIVITY_FILE=$@ tests/virus/activity.sh

# Split the final layout's power into macros, clock, registers and logic
power-split: $(ACTIVITY_FILE)
	@set -o pipefail; mkdir -p $(VIRUS_OUT); \
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_LIBS="$(POWER_LIBS)" POWER_SDC=$(POWER_SDC) \
	  POWER_ACTIVITY=$(ACTIVITY_FILE) POWER_SCOPE=activity_probe/bench/dut POWER_REFERENCE=$(POWER_REFERENCE) \
	  openroad -exit -no_splash -no_init -threads 1 scripts/power_split.tcl 2>&1 \
	  | tee $(VIRUS_OUT)/power_split.log | grep -v -E '^\[(WARNING|INFO)'
