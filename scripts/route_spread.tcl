# Estimate against route at one stage

set stage $::env(SPREAD_STAGE)
set results $::env(SPREAD_RESULTS)
set out $::env(SPREAD_OUT)
set stage_files {
  tree {4_cts.odb 4_cts.sdc}
  grt {5_1_grt.odb 4_cts.sdc}
  route {5_2_route.odb 5_1_grt.sdc}
}
if {![dict exists $stage_files $stage]} {
  error "spread: stage '$stage' is none of [dict keys $stage_files]"
}
lassign [dict get $stage_files $stage] odb sdc
file mkdir $out
puts "spread: stage $stage, $results/$odb"

# Read both corners as the flow does
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$odb
read_sdc $results/$sdc
source flow/layer_rc.tcl
source flow/geometry.tcl

# Read the tree's latencies as the repair stage does
# The tree and global-route stages time the SDC that the tree stage wrote.
if {$stage eq "route"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]

# Set the parasitics of the stage
if {$stage eq "tree"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  if {![grt::have_routes]} {
    error "spread: $odb holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    set spef $results/[file rootname $odb]_$corner.spef
    if {![file readable $spef]} {
      error "spread: missing extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
report_worst_slack -max -digits 3
report_tns -digits 3
set slow [sta::find_scene slow]
set unit [[[ord::get_db_block] getTech] getDbUnitsPerMicron]

# Write the slack of every setup endpoint at the slow corner
puts "spread: writing endpoint slacks"
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $out/${stage}_endpoints.rpt

# Write the worst paths in full
# The route stage lists the worst endpoints, and every stage reports its
# path to each of them.
if {[info exists ::env(SPREAD_PATHS)]} {
  set list_file $::env(SPREAD_PATHS)
  if {![file readable $list_file]} {
    error "spread: missing endpoint list $list_file"
  }
  set names [split [string trim [read [set channel [open $list_file]]]] "\n"]
  close $channel
  puts "spread: writing paths to [llength $names] endpoints"
  set report $out/${stage}_paths.rpt
  file delete $report
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] != 1} {
      error "spread: endpoint $name not found"
    }
    set channel [open $report a]
    puts $channel "Listed endpoint: $name"
    close $channel
    report_checks -path_delay max -corner slow -to $pins -format full \
      -fields {cap slew fanout} -digits 4 >> $report
  }
}

# Read the limits of the standard cells
# The library gives a default limit, and output pins their own capacitance
# limit. The macro inputs take the SRAM view's slew limit.
set cell_lib [lindex $::env(SLOW_LIB_FILES) 0]
set channel [open $cell_lib]
set cell ""
set pin ""
set cap_limit {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
    set slew_limit $value
  } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
    dict set cap_limit $cell/$pin $value
  }
}
close $channel
if {![info exists slew_limit] || [dict size $cap_limit] == 0} {
  error "spread: no limits read from $cell_lib"
}
set macro_slew_limit 0.5952
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# Write every signal net
# Length is the half perimeter of the pins' box. The region is that of the
# driver, from the floorplan's own regions.
set regions [floorplan::plan_regions]
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  return other
}

puts "spread: writing nets"
set channel [open $out/${stage}_nets.tsv w]
puts $channel "net\thpwl_um\tdriver\tdriver_cell\tregion\twire_pf\ttotal_pf\tcap_limit_pf\tworst_slew_ns\tslew_fraction\tloads"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} continue
  set xs {}
  set ys {}
  set driver ""
  set driver_cell port
  set driver_pin ""
  set loads 0
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    lappend xs $x
    lappend ys $y
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]/[[$term getMTerm] getName]
      set driver_cell [[[$term getInst] getMaster] getName]
      set driver_pin [[$term getMTerm] getName]
      set driver_xy [list $x $y]
    } else {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    if {[$term getIoType] eq "INPUT"} {
      set driver [$term getName]
      set driver_xy [list [$box xCenter] [$box yCenter]]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
  lassign $driver_xy x y
  set region [region_of [expr {double($x) / $unit}] [expr {double($y) / $unit}]]

  # Take the worst slew against each pin's limit
  set fraction 0.0
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    set limit $slew_limit
    if {[[[$pin instance] cell] name] in $macro_masters} {
      set limit $macro_slew_limit
    }
    if {$slew / $limit > $fraction} {
      set fraction [expr {$slew / $limit}]
      set worst $slew
    }
  }
  set limit ""
  if {[dict exists $cap_limit $driver_cell/$driver_pin]} {
    set limit [dict get $cap_limit $driver_cell/$driver_pin]
  }
  set wire [expr {[$sta_net wire_capacitance $slow max] * 1e12}]
  set total [expr {[$sta_net capacitance $slow max] * 1e12}]
  puts $channel [format "%s\t%.2f\t%s\t%s\t%s\t%.5f\t%.5f\t%s\t%.4f\t%.4f\t%d" [$net getName] $hpwl \
    $driver $driver_cell $region $wire $total $limit $worst $fraction $loads]
  incr count
}
close $channel
puts "spread: $count nets written"

# Write the port nets that cross a column
# Each hit and result port is followed through its chain of buffers, from
# the port inward, to the first gate that is not a buffer.
set block [ord::get_db_block]
set column_ranges {}
foreach wrapper {grid_0 grid_4} {
  set box [[floorplan::find_macro $wrapper] getBBox]
  lappend column_ranges [list [$box xMin] [$box xMax]]
}
proc in_column {x} {
  foreach range $::column_ranges {
    lassign $range x1 x2
    if {$x >= $x1 && $x <= $x2} { return 1 }
  }
  return 0
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc signal_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} continue
    lappend terms $term
  }
  return $terms
}
set decoder [odb::dbWireDecoder]
proc routed_length {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}
proc term_x {term} {
  return [[$term getBBox] xCenter]
}

puts "spread: writing port nets"
set channel [open $out/${stage}_ports.tsv w]
puts $channel "port\tdirection\tlevel\tnet\trouted_um\tx_span_um\twire_pf\tdriver_cell\tdriver_x_um\tload_cells\tload_x_um\tin_column"
set ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match hit_* $port] && ![string match res_* $port]} continue
  incr ports
  set direction [string tolower [$bterm getIoType]]
  set net [$bterm getNet]
  set port_x [[$bterm getBBox] xCenter]
  for {set level 0} {$level < 8} {incr level} {
    set terms [signal_terms $net]
    set driver_cell port
    set driver_x $port_x
    set driver_inst ""
    set load_cells {}
    set load_xs {}
    set load_insts {}
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set driver_inst [$term getInst]
        set driver_cell [[$driver_inst getMaster] getName]
        set driver_x [term_x $term]
      } else {
        lappend load_insts [$term getInst]
        lappend load_cells [[[$term getInst] getMaster] getName]
        lappend load_xs [term_x $term]
      }
    }
    if {$direction eq "output"} {
      set load_cells [linsert $load_cells 0 port]
      set load_xs [linsert $load_xs 0 $port_x]
    }
    set xs [concat $driver_x $load_xs]
    set column 0
    foreach x $xs {
      if {[in_column $x]} { incr column }
    }
    set routed ""
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      set routed [format %.1f [expr {double([routed_length $wire]) / $unit}]]
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $unit}]
    set sta_net [sta::find_net [$net getName]]
    set cap [expr {[$sta_net wire_capacitance $slow max] * 1e12}]
    set load_um {}
    foreach x $load_xs { lappend load_um [format %.1f [expr {double($x) / $unit}]] }
    puts $channel [format "%s\t%s\t%d\t%s\t%s\t%.1f\t%.5f\t%s\t%.1f\t%s\t%s\t%d" $port $direction $level \
      [$net getName] $routed $span $cap $driver_cell [expr {double($driver_x) / $unit}] \
      [join $load_cells ,] [join $load_um ,] $column]

    # Step through a single buffer
    set next ""
    if {$direction eq "input" && [llength $load_insts] == 1 && [is_buffer [lindex $load_insts 0]]} {
      set next [[[lindex $load_insts 0] findITerm X] getNet]
    } elseif {$direction eq "output" && $driver_inst ne "" && [is_buffer $driver_inst]} {
      set next [[$driver_inst findITerm A] getNet]
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
}
close $channel
puts "spread: $ports hit and result ports written"

