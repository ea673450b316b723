# Scan shift target

.PHONY: scan-shift

# Shift random and 0011 patterns through all eight chains of the placed netlist
scan-shift: place
	FLOW_VARIANT=$(FLOW_VARIANT) tests/scan/run.sh
