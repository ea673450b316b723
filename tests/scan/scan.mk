# Scan shift target

.PHONY: scan-shift

# Shift random and 0011 patterns through all eight chains of the placed netlist
scan-shift: place
	tests/scan/run.sh
