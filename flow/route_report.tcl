# Slack at global route

# Report the slack on the global router's parasitics
# Detailed routing starts only with no overflow and setup within about
# 0.1 ns at the slow corner, so the figures stand in the stage's log.
puts "route report: global route, slow and fast corners, flow constraints"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
