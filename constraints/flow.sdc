# Implementation constraints

# The functional clocks and budgets with test_mode and scan_en left free, so
# that placement and repair also see the shift paths and their hold checks.
set core_period 9.433
set hit_budget 3.8
set result_budget 4.7

source constraints/common.sdc

# Core reset
# rst_n takes the capture mode's budget, where it reaches every core flop
# directly and is checked for recovery. In functional mode it reaches only
# the reset synchronizer's first stage, which that budget bounds more tightly
# than the functional mode's 9.433 ns maximum delay, so no maximum delay is
# set here. One would replace the recovery checks' clock edge and latency
# with a fixed 9.433 ns while the input delay still counts from the mean
# clock arrival, which costs those paths the clock latency.
set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# Test mode
# test_mode is static in every mode, and sign-off holds it by case analysis,
# so its own paths need no repair.
set_false_path -from [get_ports test_mode]

# Scan enable
# scan_en switches only around shift, which runs at 40 ns, so its paths get
# four core periods here, with the hold check left at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
