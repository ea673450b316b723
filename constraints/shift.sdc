# Scan shift mode

set core_period 40.0
set hit_budget [expr {0.4 * $core_period}]
set result_budget [expr {0.4 * $core_period}]

# Hold the shift state
# Test mode routes rst_n straight to the flops and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# Every core flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The reset stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/common.sdc

# Core reset
set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
