# Clock arrivals by tap

foreach name {ARRIVALS_DB ARRIVALS_SDC ARRIVALS_LIBS ARRIVALS_CSV} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock_arrivals: FAIL $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(ARRIVALS_SPEF)] ? [string trim $::env(ARRIVALS_SPEF)] : ""}]
foreach file [concat [list $::env(ARRIVALS_DB) $::env(ARRIVALS_SDC)] $::env(ARRIVALS_LIBS) [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    puts "clock_arrivals: FAIL missing input $file"
    exit 1
  }
}

# Read the design at one corner
foreach library $::env(ARRIVALS_LIBS) {
  read_liberty $library
}
read_db $::env(ARRIVALS_DB)
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
# Without a SPEF the placement estimate is taken as the flow takes it at
# the tree stage, with the platform's values and the corner's capacitance
# scale.
if {$spef ne ""} {
  read_spef $spef
  puts "clock_arrivals: parasitics from $spef"
} else {
  set scale $::env(ARRIVALS_RC_SCALE)
  rename ::set_wire_rc ::platform_set_wire_rc
  rename ::set_layer_rc ::platform_set_layer_rc
  proc ::scaled {command args} {
    set at [lsearch -exact $args -capacitance]
    if {$at >= 0} {
      lset args $at+1 [expr {[lindex $args $at+1] * $::scale}]
    }
    $command {*}$args
  }
  proc ::set_wire_rc {args} { scaled platform_set_wire_rc {*}$args }
  proc ::set_layer_rc {args} { scaled platform_set_layer_rc {*}$args }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(ARRIVALS_CLOCK_RC)]} {
    lassign $::env(ARRIVALS_CLOCK_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
  puts "clock_arrivals: placement estimate, capacitance scaled by $scale"
}

# Walk each clock pin up to the port
set block [ord::get_db_block]
proc clock_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    if {$input eq "NULL" || $input eq ""} break
    set net [$input getNet]
  }
  return $chain
}

# Write one line a clock pin
set out [open $::env(ARRIVALS_CSV) w]
puts $out "pin,kind,arrival,early,x,y,chain"
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  lassign [$inst getLocation] x y
  set chain [clock_chain $term]
  puts $out [format "%s,%s,%.4f,%.4f,%.1f,%.1f,%s" [get_full_name $pin] $kind \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $chain " "]]
  incr count
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/A_CLK]
  lassign [$inst getLocation] x y
  puts $out [format "%s,macro,%.4f,%.4f,%.1f,%.1f,%s" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join [clock_chain [$inst findITerm A_CLK]] " "]]
  incr count
}
close $out
puts "clock_arrivals: $count clock pins written to $::env(ARRIVALS_CSV)"
if {$count == 0} {
  puts "clock_arrivals: FAIL no clock pin"
  exit 1
}
