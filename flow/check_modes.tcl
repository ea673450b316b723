# Landing checks of one mode's constraints on the placed design

set mode $::env(MODE)
set results $::env(FLOW_RESULTS)
puts "check: mode $mode on $results/3_place.odb"

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb

# Catch patterns that match nothing
# Each pattern of a query is looked up on its own, so that one dead pattern
# in a list is found too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list @ $command] {
    set found [sdc_@ {*}$args]
    if {[lsearch -exact $args -of_objects] < 0 && [llength $args] > 0} {
      foreach pattern [lindex $args end] {
        if {![llength [sdc_@ {*}[lrange $args 0 end-1] -quiet $pattern]]} {
          lappend ::unmatched "@ $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc constraints/$mode.sdc

# Count the problems
set failures 0
foreach pattern $unmatched {
  puts "check: FAIL $mode: $pattern matches nothing"
  incr failures
}

# Unconstrained endpoints and unclocked registers
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  puts "check: FAIL $mode: [lindex $problem 0]"
  foreach object [lrange $problem 1 20] {
    puts "check:   [sta::get_full_name $object]"
  }
  incr failures
}

# Count the spare registers
# They stay in the checks above like any register: each is clocked from clk
# and has its inputs tied and its output open, so none is an unconstrained
# endpoint.
set spare_registers [sdc_get_cells -quiet spare_*_reg_*]
puts "check: note $mode: [llength $spare_registers] spare registers checked like any register"

# Report the rest of check_setup for information
foreach problem [sta::check_timing_cmd 1 1 1 0 0 1 1] {
  puts "check: note $mode: [lindex $problem 0]"
}

if {$failures} {
  puts "check: $mode FAILED with $failures problems"
  exit 1
}
puts "check: $mode passed"
