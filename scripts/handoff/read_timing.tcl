# Read the netlist, parasitics and constraints back

set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_MODE_SDC)
set failures 0

proc fail {message} {
  global failures
  puts "handoff_read: FAIL $message"
  incr failures
}

# Read the views as a chip would
puts "handoff_read: $netlist, $spef and $constraints at the $corner corner"
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $netlist
link_design reconstructor
read_spef $spef
read_sdc $constraints
puts "handoff_read: loaded"

# Count the annotated drivers
report_parasitic_annotation
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation count after reading $spef"
} else {
  puts "handoff_read: $unannotated drivers without parasitics"
}

# Check that the constraints reached the design
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
if {$clocks ne {core_clk tck}} {
  fail "clocks are '$clocks', not core_clk and tck"
}
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no constrained $side path"
  } else {
    puts [format "handoff_read: worst %s slack %.3f ns" $side [sta::time_sta_ui $slack]]
  }
}
report_checks -path_delay min_max -format end -group_path_count 1

if {$failures} {
  puts "handoff_read: FAIL ($failures failed)"
  exit 1
}
puts "handoff_read: PASS"
