# Event reconstructor clocks and interfaces

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]

# Uncertainty and derating
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_data[*] res_valid}]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

# Hit bus
set hit_inputs [get_ports {hit_data[*] hit_valid hit_last hit_config}]
set_input_delay {*}$core_outside -max $hit_budget $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports hit_ready]

# Result bus
set_input_delay {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max $result_budget [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_data[*] res_valid}]

# Scan ports
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# TAP ports
set tap_budget 40.0
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# TAP reset
# trst_n is asynchronous to tck in every mode, so its release is bounded
# like a crossing instead of being timed to a clock edge.
set_max_delay 9.433 -ignore_clock_latency -from [get_ports trst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports trst_n]

# Crossings from tck into core_clk
# Each ends on the first stage of a two-flop synchronizer, so only the
# wire delay must stay under one core period.
set tck_to_core [get_pins {u_tap.*stage_1*/D}]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks tck] -to $tck_to_core
# The synchronizer settles the capture, so the bound carries no hold check.
set_false_path -hold -from [get_clocks tck] -to $tck_to_core

# Crossings from core_clk into tck
# Synchronizer first stages, the held status word that the TAP takes only
# after its toggle has passed a synchronizer, and the core reset that clears
# the TAP's own reset synchronizer.
set core_to_tck [get_pins {u_tap.*stage_1*/D u_tap.status_word*/D u_tap.u_core_reset_sync.*/RESET_B}]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_tck
# The held word is stable for many tck periods before it is taken, and the
# reset synchronizer settles its own release.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_tck
