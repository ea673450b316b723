# Macro clocks and repair after the tree

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Net that drives a clock net
# Returns {net gated}, where gated is 1 when the driver is a clock gate, or
# an empty list at the port.
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [list [[$inst findITerm CLK] getNet] 1]
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || $input eq ""} {
    error "clock tree: [$net getName] is driven by $master, which is no buffer"
  }
  return [list [$input getNet] 0]
}

# Group of a register's clock
# A register belongs to the tap buffer above it, or to a buffer added
# beside a tap buffer for clones. Returns {name input}, with the input that
# delays the whole group, or an empty list outside the taps.
proc clock_group {net} {
  set below ""
  set input ""
  while {1} {
    if {[lsearch -exact $::clock_tap_drivers [$net getName]] >= 0} {
      if {$below eq ""} {
        return {}
      }
      return [list [$below getName] $input]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    if {$input eq "NULL" || $input eq ""} {
      return {}
    }
    set below $inst
    set net [$input getNet]
  }
}

# Register clock pins below a clock net, through clock gates or not
proc clock_sinks {net {through_gates 1}} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet] $through_gates]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {$through_gates} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Timer's pin of a register clock pin
proc sta_clock_pin {pin} {
  if {![info exists ::sta_clock_pins]} {
    set ::sta_clock_pins {}
    foreach sta_pin [sta::all_registers -clock_pins] {
      dict set ::sta_clock_pins [sta::sta_to_db_pin $sta_pin] $sta_pin
    }
  }
  return [dict get $::sta_clock_pins $pin]
}

# Middle of the clock arrivals at some register clock pins, in ns
proc middle_arrival {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property [sta_clock_pin $pin] arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {($low + $high) / 2.0}]
}

# Nets of the clock trees
# Every net from the clock ports through buffers, inverters and clock
# gates.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet clk] [$block findNet tck]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      } elseif {$master eq "sg13g2_slgcp_1" && [[$pin getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return [dict values $seen]
}

# Clock arrival range of each group, in ns
proc group_ranges {} {
  estimate_parasitics -placement
  set ranges {}
  foreach pin [sta::all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set group [clock_group $net]
    if {$group eq {}} continue
    lassign $group name input
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {![dict exists $ranges $name]} {
      dict set ranges $name [list $arrival $arrival $input]
    }
    lassign [dict get $ranges $name] low high
    dict set ranges $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] $input]
  }
  return $ranges
}

# Put one buffer ahead of some loads of a clock net
proc delay_clock_loads {loads master_name} {
  set block [ord::get_db_block]
  set name clock_delay_[incr ::clock_delay_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[lindex $loads 0] getNet]
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach load $loads {
    $load connect $net
  }
  return $inst
}

# Cut clock loads by position into groups of at most 8
proc position_groups {loads} {
  if {![llength $loads]} {
    return {}
  }
  set loads [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $loads]
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $count))}]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# Clock arrival at the driver of a net, in ns
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Net beside a full clock net, at about the same arrival
# A buffer like the net's driver is added on the driver's input net, or
# beside that net in turn when it is full too. A net added so before is
# used again while it has room.
set ::clock_siblings {}
proc sibling_net {net} {
  if {[dict exists $::clock_siblings $net]} {
    foreach sibling [dict get $::clock_siblings $net] {
      if {[llength [$sibling getITerms]] <= 8} {
        return $sibling
      }
    }
  }
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    set parent [sibling_net $parent]
  }
  set name clock_feed_[incr ::clock_feed_count]
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  dict lappend ::clock_siblings $net $output
  if {[lsearch -exact $::clock_tap_drivers [$net getName]] >= 0} {
    lappend ::clock_tap_drivers [$output getName]
  }
  return $output
}

# Nets that drive the taps
set ::clock_tap_drivers {}
foreach tap_net $::clock_tap_nets {
  set driver [[[$block findNet $tap_net] getFirstOutput] getInst]
  lappend ::clock_tap_drivers [[[$driver findITerm A] getNet] getName]
}
set ::clock_tap_drivers [lsort -unique $::clock_tap_drivers]

# Split clock nets over the fanout limit
# The tree builder's upper levels can drive up to 16 loads, and the
# kit's fanout limit of 8 holds on clocks too. The loads of such a net are
# cut by position into groups of at most 8, each behind a new buffer of
# the driver's size at the group's centre.
set split 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] <= 8} continue
  set driver_master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$driver_master getName]]} {
    set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
  }
  set groups [position_groups $loads]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name clock_split_[incr split]
    set inst [odb::dbInst_create $block $driver_master $name]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    foreach pin $group {
      $pin connect $output
    }
  }
  puts "clock tree: [$net getName] drove [llength $loads] loads, now [llength $groups] buffers"
}
puts "clock tree: $split buffers split the wide clock nets"

# Clone each clock gate at the leaves
# The registers of a gate are cut into clusters of at most 8 within about
# 100 um under each tap, and each cluster gets a clone of the gate at its
# centre. The clones share the gate's enable and test enable, and the
# first cluster takes the gate itself.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set reach [expr {round(100.0 * $unit)}]
set clones {}
dict for {gate_name sinks} $::clock_gate_sinks {
  set gate [$block findInst $gate_name]
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set gated_name [[[$gate findITerm GCLK] getNet] getName]

  # Cut the registers into clusters
  set by_tap {}
  foreach entry $sinks {
    lassign $entry register_name tap
    dict lappend by_tap $tap [$block findInst $register_name]
  }
  set clusters {}
  dict for {tap registers} $by_tap {
    set registers [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
    }}} $registers]
    while {[llength $registers]} {
      set registers [lassign $registers seed]
      lassign [$seed getLocation] seed_x seed_y
      set near {}
      foreach register $registers {
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance <= $reach} {
          lappend near [list $distance $register]
        }
      }
      set members [list $seed]
      foreach entry [lrange [lsort -integer -index 0 $near] 0 6] {
        lappend members [lindex $entry 1]
      }
      set registers [lmap register $registers {expr {[lsearch -exact $members $register] >= 0 ? [continue] : $register}}]
      lappend clusters [list $tap $members]
    }
  }

  # Add a clone for each cluster
  set count 0
  foreach cluster $clusters {
    lassign $cluster tap members
    if {$count == 0} {
      set clone $gate
      set gated [[$gate findITerm GCLK] getNet]
    } else {
      set clone [odb::dbInst_create $block $gate_master ${gate_name}_clone_$count]
      [$clone findITerm GATE] connect $enable
      [$clone findITerm SCE] connect $test_enable
      [$clone findITerm VDD] connect [$block findNet VDD]
      [$clone findITerm VSS] connect [$block findNet VSS]
      set gated [odb::dbNet_create $block ${gated_name}_clone_$count]
      [$clone findITerm GCLK] connect $gated
    }
    $gated setSigType CLOCK

    # Drive the cluster from a leaf buffer behind the clone
    # sg13g2_slgcp_1 driving eight registers gave them a clock slew of up
    # to 268 ps at the typical corner (sign-off's limit is 150 ps, 2,522 of
    # 6,139 clock pins over in the first run of the clones), so the clone
    # drives one buffer beside it. A buf_4 serves eight registers within
    # 100 um, and saves 9 um2 a clone against the buf_8 of release 1.4.
    # Name the buffer apart from its net
    # A leaf buffer that shared its net's name made the flow's SPEF drop
    # the net's inner nodes (STA-1652) and its netlist illegal Verilog.
    set leaf [odb::dbInst_create $block $leaf_master ${gated_name}_leaf_buffer_$count]
    set leaf_net [odb::dbNet_create $block ${gated_name}_leaf_$count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm X] connect $leaf_net
    [$leaf findITerm VDD] connect [$block findNet VDD]
    [$leaf findITerm VSS] connect [$block findNet VSS]
    incr count
    set sum_x 0
    set sum_y 0
    foreach register $members {
      [$register findITerm CLK] connect $leaf_net
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    lappend clones [list $clone $tap]
  }
  puts "clock tree: $gate_name on $count clusters"
}
puts "clock tree: [dict size $::clock_gate_sinks] clock gates, [expr {[llength $clones] - [dict size $::clock_gate_sinks]}] clones"

# Hang each clone where its registers arrive with their tap's
# The tree builder's trees are not level and a clone is about 0.2 ns slower
# than its leaf buffers, so the net that feeds a clone is chosen by arrival:
# of the nets in its tap's tree, the one that brings the clone's registers
# nearest the middle of the tap's ungated registers, at first with 0.3 ns
# through the clone and then with its own delay as measured, while a clone
# is more than 0.06 ns off. A full net gets a new buffer beside its driver,
# and the clone hangs on that.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_nets {}
foreach tap_net $::clock_tap_nets {
  set tap [string range $tap_net 8 end-4]
  set nets [list [$block findNet $tap_net]]
  set tree {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  dict set tap_nets $tap $tree
}

# Middle arrival of each tap's ungated registers
proc tap_middles {} {
  set middles {}
  foreach tap_net $::clock_tap_nets {
    set registers [clock_sinks [[ord::get_db_block] findNet $tap_net] 0]
    if {[llength $registers]} {
      dict set middles [string range $tap_net 8 end-4] [middle_arrival $registers]
    }
  }
  return $middles
}

set ::clock_delay_count 0
for {set round 0} {$round < 5} {incr round} {
  set middles [tap_middles]
  set moved 0
  set worst 0.0
  set arrivals {}
  foreach entry $clones {
    lassign $entry clone tap
    set input [$clone findITerm CLK]
    set target [expr {[dict exists $middles $tap] ? [dict get $middles $tap] : [tcl::mathfunc::max {*}[dict values $middles]]}]
    if {$round == 0} {
      set delay 0.3
    } else {
      set middle [middle_arrival [clock_sinks [[$clone findITerm GCLK] getNet]]]
      set delay [expr {$middle - [net_arrival [$input getNet]]}]
      set worst [expr {max($worst, abs($middle - $target))}]
      if {abs($middle - $target) <= 0.06} continue
    }
    set best {}
    foreach net [dict get $tap_nets $tap] {
      if {![dict exists $arrivals $net]} {
        dict set arrivals $net [net_arrival $net]
      }
      set error [expr {abs([dict get $arrivals $net] + $delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$input getNet] && [llength [$best getITerms]] > 8} {
      set best [sibling_net $best]
    }
    if {$best ne [$input getNet]} {
      $input connect $best
      incr moved
    }
  }
  if {$round > 0} {
    puts [format "clock tree: round %d, clones up to %.3f ns off their taps, %d moved" $round $worst $moved]
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# Delay the early clones
# A clone still more than 0.08 ns ahead of its tap gets one buffer
# (sg13g2_buf_4, about 0.13 ns) for each 0.13 ns that it is ahead.
set middles [tap_middles]
foreach entry $clones {
  lassign $entry clone tap
  if {![dict exists $middles $tap]} continue
  set early [expr {[dict get $middles $tap] - [middle_arrival [clock_sinks [[$clone findITerm GCLK] getNet]]]}]
  if {$early <= 0.08} continue
  for {set count 0} {$count < max(1, round($early / 0.13))} {incr count} {
    delay_clock_loads [list [$clone findITerm CLK]] sg13g2_buf_4
  }
}
set clone_delays $::clock_delay_count
puts "clock tree: $clone_delays buffers ahead of early clones"

# Balance the groups
# The tree builder balances each tap net alone, so the registers of a
# shallow or small tap are clocked early, and clones that hang beside a
# tap are balanced as a group of their own. Buffers ahead of the early groups
# bring the middle of every group's arrival range within 0.08 ns of the
# latest, as far as no group ends later than the latest register before
# balancing.
set step 0.13
for {set round 0} {$round < 16} {incr round} {
  set ranges [group_ranges]
  set latest 0.0
  set low_all 1e9
  set high_all 0.0
  dict for {name range} $ranges {
    lassign $range low high
    set latest [expr {max($latest, ($low + $high) / 2.0)}]
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  puts [format "clock tree: round %d, %d groups clocked %.3f to %.3f ns" $round [dict size $ranges] $low_all $high_all]
  if {$round == 0} {
    set ceiling $high_all
    set latest_groups [lsort -real -decreasing -index 1 [lmap {name range} $ranges {list $name [lindex $range 1]}]]
    foreach entry [lrange $latest_groups 0 4] {
      puts [format "clock tree: late group %s to %.3f ns" {*}$entry]
    }
  }
  set added 0
  dict for {name range} $ranges {
    lassign $range low high input
    if {$latest - ($low + $high) / 2.0 <= 0.08 || $high + $step > $ceiling} continue
    delay_clock_loads [list $input] sg13g2_buf_4
    incr added
  }
  if {!$added} break
}
dict for {name range} [group_ranges] {
  lassign $range low high
  puts [format "clock tree: group %s clocked %.3f to %.3f ns" $name $low $high]
}
puts "clock tree: [expr {$::clock_delay_count - $clone_delays}] balancing buffers"

# Spread the clock buffers
# A balancing buffer starts on the cell that it delays, the tree builder
# puts its first buffer on the tap, and a clone's leaf buffer starts on its
# clone, so several clock cells switched in one spot and made the worst
# local drop of the first grid (about 1 mV above their surroundings at the
# strip taps and the east mouths). A clock buffer within 10 um of another
# clock buffer or clock gate moves up to 20 um towards the centre of its
# loads, or 20 um straight away from the other when its loads are centred
# on it. The planned trunk, H and tap buffers stay where the plan puts them.
proc spread_clock_buffers {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers {}
  set cells {}
  foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      lappend drivers [list $inst $net]
      lappend cells $inst
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      lappend cells $inst
    }
  }
  set near [expr {10.0 * $unit}]
  set reach [expr {20.0 * $unit}]
  set spread 0
  foreach entry $drivers {
    lassign $entry inst net
    if {[string match clk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set neighbour {}
    foreach other_inst $cells {
      if {$other_inst eq $inst} continue
      lassign [$other_inst getLocation] other_x other_y
      if {hypot($other_x - $x, $other_y - $y) < $near} {
        set neighbour [list $other_x $other_y]
        break
      }
    }
    if {![llength $neighbour]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [[$pin getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr count
    }
    if {!$count} continue
    set dx [expr {$sum_x / $count - $x}]
    set dy [expr {$sum_y / $count - $y}]

    # Step away from the neighbour by the whole reach
    if {hypot($dx, $dy) < 2.0 * $unit} {
      lassign $neighbour other_x other_y
      set dx [expr {double($x - $other_x)}]
      set dy [expr {double($y - $other_y)}]
      if {hypot($dx, $dy) < 1.0} {
        set dx 1.0
        set dy 0.0
      }
      set length [expr {hypot($dx, $dy)}]
      set dx [expr {$dx / $length * $reach}]
      set dy [expr {$dy / $length * $reach}]
    }
    set scale [expr {min($reach, hypot($dx, $dy)) / hypot($dx, $dy)}]
    $inst setLocation [expr {round($x + $dx * $scale)}] [expr {round($y + $dy * $scale)}]
    incr spread
  }
  return $spread
}
puts "clock tree: [spread_clock_buffers] clock buffers spread from their neighbours"

# Hang each macro on the register tree
# A_CLK and A_BIST_CLK share one leaf, never behind a clock gate. It is
# first driven from the net that feeds the output registers' leaf, or from
# the input of their clone. It then moves up the tree, or buffers go ahead
# of it, until it leads its earliest output register by what it needs and
# by less than one buffer more. The read path (7.36 ns access) keeps about
# 1.0 ns at the slow corner with the macro level with its registers, so
# the lead is set by the rule that a macro is never later than its output
# registers, with 0.1 ns for the spread between this estimate, the routed
# wires and the fast corner. A lead that would leave the read path less
# than 0.1 ns of slack is raised to keep it. A lead of 0.05 ns left
# event_a_low, cal_odd and grid_1 up to 0.018 ns behind their registers at
# the fast corner on the tree stage's estimate.
set macro_lead 0.1
set read_margin 0.1
set head_master [[ord::get_db] findMaster sg13g2_buf_16]
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macro_pins $name $pin
}
# Place a head 20 um from the driver it hangs on, towards its leaf
# Heads that stood on their drivers read 21 to 27% more drop than the ring
# around them on release 1.5's map (grid_0, grid_4 and grid_5).
proc place_beside_driver {inst net leaf} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    error "clock tree: [$net getName] has no driver for [$inst getName]"
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  set length [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
  if {$length > 0} {
    set step [expr {min(20.0 * $unit, $length / 2.0) / $length}]
    set x [expr {round($x + ($leaf_x - $x) * $step)}]
    set y [expr {round($y + ($leaf_y - $y) * $step)}]
  }
  $inst setLocation $x $y
}

set macro_leaves {}
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]

  # Output registers and their clock nets
  set leaf_nets {}
  set clocks {}
  set data {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] eq "D" && $clock ne "NULL" && $clock ne ""} {
        dict incr leaf_nets [[$clock getNet] getName]
        set sta_clock [sta_clock_pin $clock]
        lappend clocks $sta_clock
        foreach register_pin [get_pins -of_objects [get_cells -of_objects $sta_clock]] {
          if {[get_property $register_pin lib_pin_name] eq "D"} {
            lappend data $register_pin
          }
        }
      }
    }
  }
  if {![dict size $leaf_nets]} {
    error "clock tree: no output register found for $name"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]

  # Walk up to the port, noting the last clock gate
  set chain [list [$block findNet $leaf]]
  set gated_top -1
  while {1} {
    set parent [clock_parent [lindex $chain end]]
    if {$parent eq {}} break
    lassign $parent net gated
    if {$gated} {
      set gated_top [expr {[llength $chain] - 1}]
    }
    lappend chain $net
  }
  set level [expr {max(1, $gated_top + 1)}]

  # Stay within the fanout limit of 8
  while {$level < [llength $chain] - 2 && [llength [[lindex $chain $level] getITerms]] > 8} {
    incr level
  }

  # Add the macro's leaf at its clock pins
  set location [[$macro findITerm A_CLK] getBBox]
  set x [expr {([$location xMin] + [$location xMax]) / 2}]
  set y [expr {[$macro getOrient] eq "MX" ? [[$macro getBBox] yMax] + round(22.0 * $unit) : [[$macro getBBox] yMin] - round(26.0 * $unit)}]
  set leaf_name [string map {. _ / _} $name]_clk
  set net [odb::dbNet_create $block $leaf_name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $buffer_master ${leaf_name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # Drive the leaf from beside the net that it hangs on
  # The leaf's wire of up to 540 um hung on a tap or balancing net after
  # the balancing, which made STN_0's registers 0.12 ns later than STS_0's
  # in the first trial of the lead trim. A buf_16 head beside that net's
  # driver now takes the long wire, and the leaf keeps a short net whose
  # buffer can be trimmed.
  set head_net [odb::dbNet_create $block ${leaf_name}_head]
  $head_net setSigType CLOCK
  set head [odb::dbInst_create $block $head_master ${leaf_name}_head_buffer]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect [lindex $chain $level]
  [$head findITerm X] connect $head_net
  [$head findITerm VDD] connect [$block findNet VDD]
  [$head findITerm VSS] connect [$block findNet VSS]
  place_beside_driver $head [lindex $chain $level] $inst
  [$inst findITerm A] connect $head_net
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  dict set macro_leaves $name [dict create buffer $inst head $head chain $chain level $level \
    clocks $clocks data $data delays {} done 0]
}

# Set each macro's lead
proc settle_macro_leads {} {
  upvar 1 macro_leaves macro_leaves macro_lead macro_lead read_margin read_margin step step
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name leaf} $macro_leaves {
      if {[dict get $leaf done]} continue
      set input [[dict get $leaf buffer] findITerm A]
      set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set first [tcl::mathfunc::min {*}[lmap pin [dict get $leaf clocks] {get_property $pin arrival_max_rise}]]
      set slack [tcl::mathfunc::min {*}[lmap pin [dict get $leaf data] {get_property $pin slack_max}]]
      set lead [expr {$first - $macro_arrival}]
      set need [expr {max($macro_lead, $lead + $read_margin - $slack)}]
      set delays [dict get $leaf delays]
      set level [dict get $leaf level]
      set chain [dict get $leaf chain]
      if {$lead < $need && [llength $delays]} {
        set delay [lindex $delays end]
        set delayed [[$delay findITerm X] getNet]
        $input connect [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        dict set leaf delays [lrange $delays 0 end-1]
        dict set leaf done 1
      } elseif {$lead < $need && $level < [llength $chain] - 2} {
        set hang_arrival [net_arrival [lindex $chain $level]]
        while {$level < [llength $chain] - 2} {
          incr level
          if {[llength [[lindex $chain $level] getITerms]] > 8} continue
          if {$hang_arrival - [net_arrival [lindex $chain $level]] >= $need - $lead} break
        }
        [[dict get $leaf head] findITerm A] connect [lindex $chain $level]
        place_beside_driver [dict get $leaf head] [lindex $chain $level] [dict get $leaf buffer]
        dict set leaf level $level
      } elseif {$lead - $need > $step} {
        dict lappend leaf delays [delay_clock_loads [list $input] sg13g2_buf_4]
      } else {
        dict set leaf done 1
      }
      dict set macro_leaves $name $leaf
      incr changed
    }
    if {!$changed} break
  }
}
settle_macro_leads
estimate_parasitics -placement

# Trim each macro's lead
# The lead moves in whole levels or buf_4 delays of about 0.13 to 0.17 ns,
# which left leads of up to 0.24 ns in release 1.4 and 0.27 ns in the
# first trial of these changes, so a macro set the earliest clock pin. The
# leaf buffers differ by up to 0.04 ns at a light load, and one buf_1 or
# buf_2 ahead of the leaf adds about 0.12 ns, so each macro takes the leaf
# and the extra buffer that give the smallest lead that it still needs,
# with a slow-corner clock slew of at most 0.12 ns at its pins. buf_1 is
# never the leaf, since its delay grows fastest with the routed wire.
proc macro_timing {name leaf} {
  set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set first [tcl::mathfunc::min {*}[lmap pin [dict get $leaf clocks] {get_property $pin arrival_max_rise}]]
  set slack [tcl::mathfunc::min {*}[lmap pin [dict get $leaf data] {get_property $pin slack_max}]]
  set slew [get_property [get_pins $name/A_CLK] slew_max]
  return [list [expr {$first - $macro_arrival}] $slack $slew]
}

proc remove_clock_delay {input delay} {
  set delayed [[$delay findITerm X] getNet]
  $input connect [[$delay findITerm A] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
}

set slew_limit 0.12
set originals {}
dict for {name leaf} $macro_leaves {
  dict set originals $name [[[dict get $leaf buffer] getMaster] getName]
}

# Time every choice on a fresh estimate
# The macros stand far apart, so each choice is tried on all of them at
# once.
set options {}
foreach extra {none sg13g2_buf_1 sg13g2_buf_2} {
  foreach master_name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    set added {}
    dict for {name leaf} $macro_leaves {
      set buffer [dict get $leaf buffer]
      replace_cell [$buffer getName] $master_name
      if {$extra ne "none"} {
        dict set added $name [delay_clock_loads [list [$buffer findITerm A]] $extra]
      }
    }
    estimate_parasitics -placement
    dict for {name leaf} $macro_leaves {
      lassign [macro_timing $name $leaf] lead slack slew
      if {$lead >= max($macro_lead, $lead + $read_margin - $slack) && $slew <= $slew_limit} {
        dict lappend options $name [list $lead $master_name $extra]
      }
    }
    dict for {name delay} $added {
      remove_clock_delay [[dict get $macro_leaves $name buffer] findITerm A] $delay
    }
  }
}

# Take the smallest lead that each macro still needs
set trimmed {}
dict for {name leaf} $macro_leaves {
  set buffer [dict get $leaf buffer]
  if {![dict exists $options $name]} {
    replace_cell [$buffer getName] [dict get $originals $name]
    continue
  }
  lassign [lindex [lsort -real -index 0 [dict get $options $name]] 0] - master_name extra
  replace_cell [$buffer getName] $master_name
  if {$extra ne "none"} {
    dict lappend leaf delays [delay_clock_loads [list [$buffer findITerm A]] $extra]
    dict set macro_leaves $name $leaf
  }
  lappend trimmed $name
}

# Settle every lead again with all the trims in place
# A trim changes the load on the nets above other macros' registers, so a
# lead that now falls short loses the trim's buffer or moves up the tree.
foreach name [dict keys $macro_leaves] {
  dict set macro_leaves $name done 0
}
settle_macro_leads
estimate_parasitics -placement
puts "clock tree: [llength $trimmed] macro leads trimmed"

dict for {name leaf} $macro_leaves {
  set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set first [tcl::mathfunc::min {*}[lmap pin [dict get $leaf clocks] {get_property $pin arrival_max_rise}]]
  set slack [tcl::mathfunc::min {*}[lmap pin [dict get $leaf data] {get_property $pin slack_max}]]
  puts [format "clock tree: %s on %s behind %d buffers and %s, %.3f ns ahead of its output registers, read slack %.3f ns" \
    $name [[[[dict get $leaf head] findITerm A] getNet] getName] [llength [dict get $leaf delays]] \
    [[[dict get $leaf buffer] getMaster] getName] [expr {$first - $macro_arrival}] $slack]
  if {$first < $macro_arrival} {
    error "clock tree: $name is clocked after its output registers"
  }
  if {$first - $macro_arrival < $macro_lead} {
    puts [format "clock tree: %s leads by less than %.2f ns" $name $macro_lead]
  }
}

# Mark the spare registers again
# The tree took them as sinks like any register (flow/clock_tree.tcl).
set spare_arrivals {}
set spare_nets {}
foreach cell [get_cells -quiet spare_*_reg_*] {
  set inst [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL" || [[$clock getNet] getName] eq "clk"} {
    error "clock tree: spare register [$inst getName] is not on the tree"
  }
  dict incr spare_nets [[$clock getNet] getName]
  lappend spare_arrivals [get_property [sta_clock_pin $clock] arrival_max_rise]
  $inst setDoNotTouch 1
}
if {[llength $spare_arrivals]} {
  puts [format "clock tree: %d spare registers on %d leaf nets, clocked %.3f to %.3f ns, dont_touch set again" \
    [llength $spare_arrivals] [dict size $spare_nets] [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]
} else {
  puts "clock tree: no spare registers"
}

# Legalise the new buffers
detailed_placement

# Repair timing with the tree's latencies
# The port budgets in the SDC count from the mean clock arrival once the
# tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
