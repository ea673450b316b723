# Four-state netlist check

.PHONY: xprop-netlist

XPROP_NETLIST ?= $(FLOW_RESULTS)/6_final.v

# Check the control outputs after reset on a netlist with the kit's cell models
xprop-netlist:
	XPROP_NETLIST=$(XPROP_NETLIST) tests/xprop/run.sh
