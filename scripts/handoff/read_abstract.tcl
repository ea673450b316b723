# Read the abstract and a timing model back

set failures 0

proc fail {message} {
  global failures
  puts "handoff_read: FAIL $message"
  incr failures
}

# Read the views as a chip would
puts "handoff_read: $::env(HANDOFF_LEF) and $::env(HANDOFF_LIB) under $::env(HANDOFF_TOP)"
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_TOP)
link_design reconstructor_top
puts "handoff_read: loaded"

# Check the abstract
set master [[ord::get_db] findMaster reconstructor]
if {$master eq "NULL"} {
  fail "no LEF macro reconstructor"
} else {
  if {![$master isBlock]} {
    fail "reconstructor is not of class BLOCK"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "handoff_read: macro %.2f x %.2f um, %d pins" \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
    [llength [$master getMTerms]]]
  foreach term [$master getMTerms] {
    if {![llength [$term getMPins]]} {
      fail "LEF pin [$term getName] has no shape"
    }
  }
}
set instance [[ord::get_db_block] findInst u_block]
if {$instance eq "NULL"} {
  fail "the wrapper has no instance u_block"
} else {
  set open 0
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    fail "$open block pins are not connected in the wrapper"
  }
}

# Check the timing model
set cell [get_lib_cells -quiet */reconstructor]
if {![llength $cell]} {
  fail "no Liberty cell reconstructor"
} else {
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![llength [get_lib_pins -quiet */reconstructor/$name]]} {
      lappend missing $name
    }
  }
  puts "handoff_read: Liberty cell checked against [llength [get_ports *]] wrapper ports"
  if {[llength $missing]} {
    fail "[llength $missing] ports have no Liberty pin, [lrange $missing 0 4] first"
  }
}

# Time the block through its model
create_clock -name core_clk -period 9.433 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_groups -asynchronous -group core_clk -group tck
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock core_clk [get_ports {hit_data[*] hit_valid hit_last hit_config res_ready}]
set_output_delay 0.0 -clock core_clk [get_ports {hit_ready res_valid res_data[*]}]
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $side path through the model"
  } else {
    puts [format "handoff_read: worst %s slack through the model %.3f ns, with zero port delays" $side [sta::time_sta_ui $slack]]
  }
}
report_checks -path_delay max -through [get_pins u_block/res_data[0]]

if {$failures} {
  puts "handoff_read: FAIL ($failures failed)"
  exit 1
}
puts "handoff_read: PASS"
