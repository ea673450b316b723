# Second timing repair and slack at global route

# Report the slack on the global router's parasitics
proc route_report {label} {
  puts "route report: $label, slow and fast corners, flow constraints"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 3 -format end -digits 3
}
route_report "global route after the stage's repair"

# Repair setup again with a margin
# The stage's repair reached +0.043 ns on its own estimate, but the
# legalisation of its buffers and the incremental route of the moved nets
# took the slow corner back to -0.410 ns (u_waveform.bin_hit[0]; trial of
# the margins commit). A second round on the rerouted estimate, with 0.3 ns
# of margin for that drift, brings the block to the start criterion before
# detailed routing. Hold keeps the stage's margin, and the moved nets are
# routed again incrementally as the stage does.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
check_placement
estimate_parasitics -global_routing

# Detailed routing starts only with no overflow and setup within about
# 0.1 ns at the slow corner, so the figures stand in the stage's log.
route_report "global route after the second repair"
