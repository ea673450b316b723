# Placed slack of one mode at the slow corner

set mode $::env(MODE)
set results $::env(FLOW_RESULTS)
puts "report: mode $mode, $results/3_place.odb"

# Read the slow corner and the placed design
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "report: %-8s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" \
  $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]

# Worst setup path
report_checks -path_delay max -group_path_count 1 -format full -digits 3

# Worst grid-macro read
# Liberty times A_DOUT from A_CLK only, so the read starts at that pin in
# every mode.
report_checks -path_delay max -from [get_pins {grid_*.u_macro/A_CLK}] -format full -digits 3 -fields {cap slew fanout}

# Worst setup into and out of each collar's registers
proc worst_setup {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}
set collar_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_collar_[a-z0-9_]+)\.} [get_full_name $cell] -> collar]} {
    dict lappend collar_registers $collar $cell
  }
}
if {![dict size $collar_registers]} {
  error "report: no collar registers"
}
foreach collar [lsort [dict keys $collar_registers]] {
  set registers [dict get $collar_registers $collar]
  puts [format "report: %-8s %-22s %2d registers, setup into them %7s ns, out of them %7s ns" \
    $mode $collar [llength $registers] [worst_setup -to $registers] [worst_setup -from $registers]]
}
