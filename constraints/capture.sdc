# Scan capture mode

set core_period 9.433
set hit_budget 3.8
set result_budget 4.7

# Hold the capture state
# Test mode routes rst_n straight to the flops.
set_case_analysis 1 [get_ports test_mode]
# Capture takes the functional data inputs, and the clock gates follow their
# functional enables. scan_en falls at least one shift period before the
# launch edge, which the shift mode times, and stays low through launch and
# capture.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Core reset
# In test mode rst_n drives the flops' resets directly from the tester, so
# it is timed like any input, with recovery and removal at every flop.
set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
