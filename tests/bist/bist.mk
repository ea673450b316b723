# Memory BIST simulation target

# The netlist is sign-off's export of the final database. The flow's own
# 6_final.v is written before scripts/rename_nets.tcl parts net names from
# instance names, and in the run of 0307e99 it held 424 clock leaf nets
# named like their buffers, which Icarus refuses.
BIST_NETLIST ?= build/signoff/reconstructor/layout/final.v
BIST_ODB ?= $(FLOW_RESULTS)/6_final.odb
BIST_SPEF ?= build/signoff/reconstructor/parasitics/slow_1p08V_125C.spef
BIST_TIMING ?= sdf

.PHONY: bist-netlist

# Run March C- on the final netlist through the TAP
# Three cases: clean, a stuck bit in grid_5 and one in event_b_high. An
# empty BIST_NETLIST writes the netlist from BIST_ODB, and BIST_TIMING=zero
# runs without the SDF.
bist-netlist:
	BIST_NETLIST="$(BIST_NETLIST)" BIST_ODB=$(BIST_ODB) BIST_SPEF=$(BIST_SPEF) BIST_TIMING=$(BIST_TIMING) \
	  tests/bist/run.sh
