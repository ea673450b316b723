# Functional mode

set core_period 9.433
set hit_budget 3.8
set result_budget 4.7

# Hold scan off
# Scan is idle in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Core reset
# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer, which asserts and releases the core reset at clk edges, so
# its path is bounded like a crossing instead of timed to a clock edge. The
# zero input delay only gives the path a start at the pin, so that the
# synchronizer's D input is a constrained endpoint under the maximum delay.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 9.433 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
