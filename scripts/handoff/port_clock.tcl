# Clock arrival at the port registers

set corner $::env(HANDOFF_CORNER)
set output $::env(PORT_CLOCK_TABLE)

# Read one corner with the built tree
puts "port_clock: $corner corner"
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design reconstructor
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Name the interfaces
set interfaces {
  "hit bus inputs" core_clk in {hit_data[*] hit_valid hit_last hit_config}
  "hit_ready" core_clk out {hit_ready}
  "res_ready" core_clk in {res_ready}
  "result outputs" core_clk out {res_data[*] res_valid}
  "scan_in" core_clk in {scan_in[*]}
  "scan_out" core_clk out {scan_out[*]}
  "TAP inputs" tck in {tms tdi}
  "tdo" tck out {tdo}
}

proc register_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Find the registers next to a set of ports
# Buffers and gates between a port and its registers are walked through,
# forward from an input and backward from an output.
proc port_registers {ports direction} {
  set found {}
  set seen {}
  set nets {}
  foreach port $ports {
    lappend nets [get_nets [get_full_name $port]]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set side [expr {$direction eq "in" ? "input" : "output"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==$side"] {
        set cell [get_cells -of_objects $pin]
        set clock_pin [register_clock $cell]
        if {$clock_pin ne ""} {
          dict set found [get_full_name $clock_pin] $clock_pin
          continue
        }
        set onward [expr {$direction eq "in" ? "output" : "input"}]
        foreach other [get_pins -quiet -of_objects $cell -filter "direction==$onward"] {
          set other_net [get_nets -quiet -of_objects $other]
          if {[llength $other_net]} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Measure the clock at each interface's registers
set table [open $output w]
set failures 0
foreach {label clock direction names} $interfaces {
  set late {}
  set early {}
  foreach pin [port_registers [get_ports $names] $direction] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $late_arrival] || abs($late_arrival) > 1e6} continue
    lappend late $late_arrival
    lappend early $early_arrival
  }
  if {![llength $late]} {
    puts "port_clock: FAIL $label reaches no register clocked by $clock"
    incr failures
    continue
  }

  # Count a falling-edge register from its own edge
  # tdo leaves a register on the falling edge of tck, and the arrival at its
  # clock pin then includes half a period.
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set edge rising
  if {[tcl::mathfunc::min {*}$early] > $half} {
    set edge falling
    set late [lmap value $late { expr {$value - $half} }]
    set early [lmap value $early { expr {$value - $half} }]
  }
  set row [list $label $clock $edge [llength $late] \
    [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]] \
    [format %.3f [mean_clock_arrival $clock]]]
  puts $table [join $row "\t"]
  puts "port_clock: [join $row {, }]"
}
close $table
if {$failures} {
  puts "port_clock: FAIL ($failures interfaces)"
  exit 1
}
puts "port_clock: PASS"
