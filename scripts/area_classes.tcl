# Cell area by class

proc stop {message} {
  puts "area_classes: FAIL $message"
  exit 1
}

# Read the databases
if {![info exists ::env(AREA_DB)] || [string trim $::env(AREA_DB)] eq ""} {
  stop "AREA_DB is not set"
}
set database $::env(AREA_DB)
set previous_path ""
if {[info exists ::env(AREA_PREVIOUS)]} {
  set previous_path [string trim $::env(AREA_PREVIOUS)]
}
foreach path [concat [list $database] [expr {$previous_path eq "" ? {} : [list $previous_path]}]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
if {[catch {read_db $database} message]} {
  stop "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq "" || [llength [$block getInsts]] == 0} {
  stop "$database holds no placed block"
}
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
puts "area_classes: $database, [llength [$block getInsts]] instances"

set previous_block ""
if {$previous_path ne ""} {
  set previous_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $previous_db $previous_path} message]} {
    stop "$previous_path cannot be read: $message"
  }
  set chip [$previous_db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    stop "$previous_path holds no block"
  }
  set previous_block [$chip getBlock]
  puts "area_classes: previous $previous_path, [llength [$previous_block getInsts]] instances"
}

proc master_area {master} {
  global unit
  return [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
}

# Split a master name into family and drive
# sg13g2_nand2_2 gives {sg13g2_nand2 2}. Tie cells have no drive and give
# an empty drive.
proc family_drive {name} {
  if {[regexp {^(.*)_([0-9]+)$} $name - family drive]} {
    return [list $family $drive]
  }
  return [list $name ""]
}

# Names that the repair commands give
# Each inserted cell is named by a prefix and a block-wide counter, so the
# counter also orders the cells in time.
set design_repair_names {wire max_length max_cap fanout load_slew}
set timing_repair_names {rebuffer split clone hold}

proc tool_name {name} {
  if {[regexp {^([A-Za-z_]+)([0-9]+)$} $name - prefix index]} {
    return [list $prefix $index]
  }
  return {}
}

# Gate clone of repair_timing
# A clone is named after its original with the counter, and the original
# may have been removed since.
proc setup_clone_index {inst} {
  set master [$inst getMaster]
  if {[$inst getSourceType] ne "TIMING" || [$master isBlock] || [$master isFiller]} {
    return ""
  }
  if {[regexp {^sg13g2_(tie|antenna|buf|dly)} [$master getName]]} {
    return ""
  }
  if {![regexp {^(.+)_([0-9]+)$} [$inst getName] - original index]} {
    return ""
  }
  return $index
}

# Find the first cell of the timing repairs
# Design repair before the clock tree and after it gives the same names.
# The length-limit repeaters of the placement stage are those numbered
# before the first cell that the tree stage's timing repair added.
set first_timing_repair ""
set clock_tree 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "clk_root" || [string match clkbuf_* $name]} {
    set clock_tree 1
  }
  set index ""
  set parts [tool_name $name]
  if {[llength $parts] && [lindex $parts 0] in $timing_repair_names} {
    set index [lindex $parts 1]
  } else {
    set index [setup_clone_index $inst]
  }
  if {$index ne "" && ($first_timing_repair eq "" || $index < $first_timing_repair)} {
    set first_timing_repair $index
  }
}
if {$first_timing_repair eq ""} {
  if {$clock_tree} {
    stop "the clock tree is built but no timing repair cell is found, so the length-limit repeaters cannot be told from later repair"
  }
  set first_timing_repair inf
  puts "area_classes: no timing repair yet, every design repair repeater counts as length-limit"
} else {
  puts "area_classes: timing repair starts at index $first_timing_repair"
}

# Class of one instance
# Returns an empty string for a cell that fits no class.
proc classify {inst} {
  global design_repair_names timing_repair_names first_timing_repair
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set buffer [regexp {^sg13g2_(buf|dlygate|dlyb)} $master_name]
  set inverter [string match sg13g2_inv_* $master_name]
  set parts [tool_name $name]
  lassign $parts prefix index

  if {[$master isFiller]} { return fill }
  if {[string match spare_* $name]} { return spare }
  if {[$master getType] eq "CORE_ANTENNACELL"} { return antenna }
  if {[regexp {^sg13g2_tie(hi|lo)} $master_name]} { return tie }
  if {[regexp {^sg13g2_s?(df|dl[hl])} $master_name]} { return flop }
  if {[regexp {^sg13g2_s?lgcp_} $master_name]} { return gate }

  # Clock tree buffers
  if {$buffer || $inverter} {
    foreach pattern {clk_* clkbuf_* clkload* clock_split_* clock_feed_* clock_delay_* *_clk_buffer *_clk_head_buffer} {
      if {[string match $pattern $name]} { return clock }
    }
    if {[regexp {_leaf_(buffer_)?[0-9]+$} $name]} { return clock }
  }

  # Port buffers
  if {$buffer && ([regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)_[0-9]+_buffer$} $name])} {
    return port
  }

  # Repair cells
  # The repair stage names the buffer that it puts at a macro input over
  # its slew limit eco_slew_buffer_N.
  if {$buffer && [regexp {^eco_slew_buffer_[0-9]+$} $name]} { return design }
  if {[llength $parts]} {
    if {$prefix eq "hold"} { return hold }
    if {$prefix in $timing_repair_names} { return setup }
    if {$prefix eq "place" && $buffer} { return design }
    if {$prefix in $design_repair_names && $buffer} {
      return [expr {$index < $first_timing_repair ? "length" : "design"}]
    }
  }
  if {[setup_clone_index $inst] ne ""} { return setup }

  # Synthesized cells
  if {$buffer && [regexp {^_[0-9]+_$} $name]} { return synthesis }
  if {$buffer || [llength $parts]} { return "" }
  if {[$master getType] eq "CORE"} { return logic }
  return ""
}

set classes {
  flop      "flops"
  gate      "clock gates and clones"
  clock     "clock buffers"
  length    "length-limit repeaters"
  design    "other design-repair buffers"
  setup     "setup buffers and clones"
  upsizing  "upsizing"
  hold      "hold buffers"
  port      "port buffers"
  antenna   "antenna diodes"
  tie       "tie cells"
  spare     "spare cells and their ties"
  synthesis "synthesis buffers"
  logic     "logic"
  fill      "taps, fill and decap"
}
foreach {class title} $classes {
  set area($class) 0.0
  set count($class) 0
  set gained($class) 0.0
  set resized($class) 0
}

# Sort every instance
# With a previous database, a cell whose drive grew since then is counted
# in its class at its earlier drive, and the difference goes to upsizing.
# Drives are compared rather than masters, because scan replacement changes
# a flop's master without sizing it.
set unknown {}
set new_length {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set class [classify $inst]
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  set cell_area [master_area $master]
  set gain 0.0
  if {$previous_block ne ""} {
    set earlier [$previous_block findInst [$inst getName]]
    if {$earlier eq "NULL" || $earlier eq ""} {
      if {$class eq "length"} {
        lappend new_length $inst
      }
    } else {
      lassign [family_drive [$master getName]] family drive
      set earlier_master [$earlier getMaster]
      set earlier_drive [lindex [family_drive [$earlier_master getName]] 1]
      if {$drive ne "" && $earlier_drive ne "" && $drive > $earlier_drive} {
        set reference [[ord::get_db] findMaster ${family}_$earlier_drive]
        set reference_area [expr {$reference eq "NULL" || $reference eq "" ? [master_area $earlier_master] : [master_area $reference]}]
        set gain [expr {max(0.0, min($cell_area - $reference_area, $cell_area - [master_area $earlier_master]))}]
      }
    }
  }
  if {$gain > 0.0} {
    set gained($class) [expr {$gained($class) + $gain}]
    incr resized($class)
    set area(upsizing) [expr {$area(upsizing) + $gain}]
    incr count(upsizing)
  }
  set area($class) [expr {$area($class) + $cell_area - $gain}]
  incr count($class)
}
if {[llength $unknown]} {
  foreach entry [lrange $unknown 0 9] {
    puts "area_classes: no class for $entry"
  }
  stop "[llength $unknown] instances fit no class"
}

# Free area as the floorplan check counts it
# Row area outside every hard placement blockage. Partial blockages only
# thin the cells, so their area counts as free.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_length {low high cuts} {
  set length 0
  set at $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $at} continue
    if {$cut_low >= $high} break
    incr length [expr {max(0, $cut_low - $at)}]
    set at [expr {max($at, $cut_high)}]
  }
  return [expr {$length + max(0, $high - $at)}]
}

set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach blockage $blockages {
    lassign $blockage b1 b2 b3 b4
    if {$b4 <= [$box yMin] || $b2 >= [$box yMax]} continue
    lappend cuts [list $b1 $b3]
  }
  set free [expr {$free + [free_length [$box xMin] [$box xMax] $cuts] / $unit * [$box dy] / $unit}]
}

# Print the classes
set cells 0.0
set cell_count 0
foreach {class title} $classes {
  if {$class eq "fill"} continue
  set cells [expr {$cells + $area($class)}]
  if {$class ne "upsizing"} {
    incr cell_count $count($class)
  }
}
puts [format "area_classes: %-28s %8s %12s %7s" class count "area (um2)" share]
foreach {class title} $classes {
  if {$class eq "fill"} continue
  puts [format "area_classes: %-28s %8d %12.1f %6.1f%%" $title $count($class) $area($class) \
    [expr {$cells > 0.0 ? 100.0 * $area($class) / $cells : 0.0}]]
}
puts [format "area_classes: %-28s %8d %12.1f" "standard cells" $cell_count $cells]
puts [format "area_classes: %-28s %8d %12.1f  not counted" [dict get $classes fill] $count(fill) $area(fill)]
if {$free > 0.0} {
  puts [format "area_classes: utilization %.1f%% (%.0f um2 of cells in %.0f um2 free)" \
    [expr {100.0 * $cells / $free}] $cells $free]
} else {
  puts "area_classes: utilization not known, the database has no rows"
}

# Print the upsizing by class
if {$previous_block ne ""} {
  foreach {class title} $classes {
    if {$resized($class) == 0} continue
    puts [format "area_classes: upsized %-28s %6d cells %10.1f um2" $title $resized($class) $gained($class)]
  }
  puts [format "area_classes: upsized in all %6d cells %10.1f um2" $count(upsizing) $area(upsizing)]
}

# Trace the new length-limit repeaters to their nets
# A repeater's tree is followed up through other new repeaters to the cell
# or port that drives it, and that driver's net is looked up in the
# previous database, before repair, for its driver and its length.
if {$previous_block eq "" || ![llength $new_length]} {
  puts "area_classes: done"
  exit
}
if {![llength [$previous_block getRows]]} {
  puts "area_classes: [llength $new_length] new length-limit repeaters, not traced because the previous database is not placed"
  puts "area_classes: done"
  exit
}
foreach inst $new_length {
  dict set repeaters [$inst getName] $inst
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc tree_root {inst} {
  global repeaters roots
  set name [$inst getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set net [input_net $inst]
  if {$net eq "NULL" || $net eq ""} {
    stop "repeater $name has no input net"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [dict exists $repeaters [[$driver getInst] getName]]} {
    set root [tree_root [$driver getInst]]
  } else {
    set root [$net getName]
  }
  set roots($name) $root
  return $root
}

set buffers_per_net {}
set sizes {}
foreach inst $new_length {
  dict incr buffers_per_net [tree_root $inst]
  dict incr sizes [[$inst getMaster] getName]
}

# Length and driver of each net before repair
set bins {300 500 750 1000 1500}
set bin_names {"under 300" "300 to 500" "500 to 750" "750 to 1,000" "1,000 to 1,500" "1,500 and over"}
set columns {1 larger port}
set drivers {}
set histogram {}
set histogram_buffers {}
set missing 0
dict for {net_name buffers} $buffers_per_net {
  set net [$previous_block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    incr missing
    continue
  }
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  set boxes {}
  foreach term [$net getITerms] {
    lappend boxes [$term getBBox]
  }
  foreach port [$net getBTerms] {
    lappend boxes [$port getBBox]
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set length [expr {($x_high - $x_low + $y_high - $y_low) / $unit}]
  set bin 0
  while {$bin < [llength $bins] && $length >= [lindex $bins $bin]} {
    incr bin
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set column port
    dict incr drivers port
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    set column port
    dict incr drivers macro
  } else {
    set driver_master [[$driver getInst] getMaster]
    dict incr drivers [$driver_master getName]
    set column [expr {[lindex [family_drive [$driver_master getName]] 1] eq "1" ? 1 : "larger"}]
  }
  dict incr histogram $bin,$column
  dict incr histogram_buffers $bin,$column $buffers
}

# Print the repeater report
puts "area_classes: [llength $new_length] new length-limit repeaters on [dict size $buffers_per_net] nets"
if {$missing} {
  puts "area_classes: $missing of these nets are not in the previous database"
}
foreach master [lsort [dict keys $sizes]] {
  puts [format "area_classes: repeater %-16s %6d" $master [dict get $sizes $master]]
}
set spread {}
dict for {net_name buffers} $buffers_per_net {
  dict incr spread [expr {$buffers >= 9 ? "9+" : ($buffers >= 5 ? "5-8" : ($buffers >= 3 ? "3-4" : $buffers))}]
}
foreach key {1 2 3-4 5-8 9+} {
  if {[dict exists $spread $key]} {
    puts [format "area_classes: nets with %-4s repeaters %6d" $key [dict get $spread $key]]
  }
}
foreach {master nets} [lrange [lsort -integer -decreasing -stride 2 -index 1 $drivers] 0 39] {
  puts [format "area_classes: driver %-18s %6d nets" $master $nets]
}
puts "area_classes: nets and their repeaters by length before repair and by driver"
puts [format "area_classes: %-16s %16s %16s %16s" "length (um)" "size-1 driver" "larger driver" "port or macro"]
for {set bin 0} {$bin < [llength $bin_names]} {incr bin} {
  set line [format "area_classes: %-16s" [lindex $bin_names $bin]]
  foreach column $columns {
    set nets [expr {[dict exists $histogram $bin,$column] ? [dict get $histogram $bin,$column] : 0}]
    set buffers [expr {[dict exists $histogram_buffers $bin,$column] ? [dict get $histogram_buffers $bin,$column] : 0}]
    append line [format " %16s" "$nets / $buffers"]
  }
  puts $line
}
puts "area_classes: done"
