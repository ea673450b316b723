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
# A register belongs to the first clock gate above it, or else to the first
# buffer below its tap. Returns {name input}, with the input that delays the
# whole group, or an empty list outside the taps.
proc clock_group {net} {
  set below ""
  while {1} {
    if {[lsearch -exact $::clock_tap_nets [$net getName]] >= 0} {
      if {$below eq ""} {
        return {}
      }
      return [list [$below getName] [$below findITerm A]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [list [$inst getName] [$inst findITerm CLK]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return {}
    }
    set below $inst
    set net [$input getNet]
  }
}

# Whether a clock gate lies below an instance of the tree
proc gate_below {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || $output eq ""} {
    return 0
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {$load_inst eq $inst} continue
    if {[[$load_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    if {[[$load getMTerm] getName] eq "A" && [gate_below $load_inst]} {
      return 1
    }
  }
  return 0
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
  set loads [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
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
  puts "clock tree: [$net getName] drove [llength $loads] loads, now $groups buffers"
}
puts "clock tree: $split buffers split the wide clock nets"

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

# Put a buffer ahead of a clock input
proc delay_clock_input {input} {
  set block [ord::get_db_block]
  set name clock_delay_[incr ::clock_delay_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  lassign [[$input getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$input getNet]
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $input connect $net
}

# Balance the groups
# The tree builder balances each tap net and each gated net alone, so the
# registers behind a shallow gate or a small region are clocked early.
# Buffers ahead of the early groups bring the middle of every group's
# arrival range within 0.08 ns of the latest, as far as no group ends later
# than the latest register before balancing. A buffer that also feeds a
# clock gate is left alone, since delaying it would delay that gate too.
set_propagated_clock [all_clocks]
set ::clock_delay_count 0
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
    if {![info exists shared($name)]} {
      set shared($name) [expr {[[[$input getInst] getMaster] getName] ne "sg13g2_slgcp_1" && [gate_below [$input getInst]]}]
    }
    if {$shared($name)} continue
    delay_clock_input $input
    incr added
  }
  if {!$added} break
}
puts "clock tree: $::clock_delay_count balancing buffers"

# Spread the clock buffers
# A balancing buffer starts on the cell that it delays and the tree builder
# puts its first buffer on the tap, so several clock buffers switched in one
# spot and made the worst local drop of the first grid (about 1 mV above
# their surroundings at the strip taps and the east mouths). A clock buffer
# within 10 um of another moves up to 20 um towards the centre of its loads,
# or straight away from the other when its loads are centred on it. The
# planned trunk, H and tap buffers stay where the plan puts them.
set drivers {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend drivers [list $inst $net]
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
  foreach other $drivers {
    set other_inst [lindex $other 0]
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
  if {hypot($dx, $dy) < 2.0 * $unit} {
    lassign $neighbour other_x other_y
    set dx [expr {$x - $other_x}]
    set dy [expr {$y - $other_y}]
    if {hypot($dx, $dy) < 1.0} {
      set dx 1.0
      set dy 0.0
    }
  }
  set scale [expr {min($reach, hypot($dx, $dy)) / hypot($dx, $dy)}]
  $inst setLocation [expr {round($x + $dx * $scale)}] [expr {round($y + $dy * $scale)}]
  incr spread
}
puts "clock tree: $spread clock buffers spread from their neighbours"

# Hang each macro on the register tree
# A_CLK and A_BIST_CLK share one leaf, driven from three levels above the
# output registers' leaf, or from two nets ahead of the buffer before their
# clock gate. The macro is then clocked about one buffer earlier than the
# registers that take its data, and never behind a clock gate. Two levels
# up left 10 of the 14 macros up to 0.12 ns late in the clock report at the
# tree stage.
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macro_pins $name $pin
}
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]

  # Output registers' clock nets
  set leaf_nets {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] eq "D" && $clock ne "NULL" && $clock ne ""} {
        dict incr leaf_nets [[$clock getNet] getName]
      }
    }
  }
  if {![dict size $leaf_nets]} {
    error "clock tree: no output register found for $name"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]

  # Walk up to the first net that no clock gate lies under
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
  set level [expr {max(3, $gated_top + 3)}]

  # Stay within the fanout limit of 8
  while {$level < [llength $chain] - 1 && [llength [[lindex $chain $level] getITerms]] > 8} {
    incr level
  }
  set source [lindex $chain $level]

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
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  puts "clock tree: $name on [$source getName], [llength $chain] nets below the port"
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
