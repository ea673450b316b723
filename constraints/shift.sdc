# Scan shift mode

set core_period 40.0
set hit_budget [expr {0.4 * $core_period}]
set result_budget [expr {0.4 * $core_period}]

# Hold the shift state
# Test mode routes rst_n straight to the flops.
set_case_analysis 1 [get_ports test_mode]
# The reset stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/common.sdc

# Core reset
set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# Scan enable
# scan_en has no case analysis here, so that its own net to the SCE pins of
# every scan flop and clock gate is timed at the shift period with the scan
# port budget of common.sdc. This times its rise before the first shift edge
# and its fall before the launch edge of capture, which the tester gives at
# least one shift period after the last shift edge.
# The Liberty checks on D carry no condition on SCE, so the functional paths
# were timed at 40 ns here before, and only the scan_en paths are added.
