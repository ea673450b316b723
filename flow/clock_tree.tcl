# Clock trunk, H and taps

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Drop the partial blockages
# They serve global placement only. The tree builder takes them for
# obstructions and moves its buffers away from them.
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "clock tree: $partial partial blockages dropped"

# Take the macros off the clock
# Their clock pins are hung on the register tree once it is built
# (flow/clock_finish.tcl), because the tree builder clocks a separate macro
# tree well after the registers.
set ::macro_clock_pins {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off clk"

# Place one buffer of the trunk
proc add_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set unit [[$block getTech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

# Positions from the floorplan
set regions [floorplan::plan_regions]
lassign [floorplan::die_size] die_width die_height
lassign [dict get $regions SPINE] spine_west spine_south spine_east spine_north
lassign [dict get $regions SW] strip_west - strip_east
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set root_x [expr {($strip_west + $strip_east) / 2.0}]
set core_south [expr {double([[$block getCoreArea] yMin]) / $unit}]

# Root and trunk
# The root stands beside the clk pin in the south-west strip, and the trunk
# runs north through the strip and on to the centre of the spine.
set net [add_clock_buffer clk_root $root_x [expr {$core_south + 5.0}] $clock_net]
set net [add_clock_buffer clk_trunk_1 $root_x [expr {$spine_south - 15.0}] $net]
set net [add_clock_buffer clk_trunk_2 [expr {($root_x + $centre_x) / 2.0}] [expr {($spine_south + $centre_y) / 2.0}] $net]
set centre_net [add_clock_buffer clk_centre $centre_x $centre_y $net]

# H to the channel mouths
# The bar runs west and east to the spine's edges at mid-height, and each
# end drives two mouth buffers at the channels' heights and two quadrant
# buffers for the spine and the end stacks.
set quadrant_nets {}
foreach {side x} [list W [expr {$spine_west + 20.0}] E [expr {$spine_east - 20.0}]] {
  set arm_net [add_clock_buffer clk_arm_$side $x $centre_y $centre_net]
  foreach channel [list CH1$side CH2$side] {
    lassign [dict get $regions $channel] x1 y1 x2 y2
    dict set quadrant_nets $channel [add_clock_buffer clk_mouth_$channel $x [expr {($y1 + $y2) / 2.0}] $arm_net]
  }
  foreach {quadrant y} [list S$side [expr {($spine_south + $centre_y) / 2.0}] N$side [expr {($centre_y + $spine_north) / 2.0}]] {
    set quadrant_x [expr {($x + $centre_x) / 2.0}]
    dict set quadrant_nets $quadrant [add_clock_buffer clk_quadrant_$quadrant $quadrant_x $y $arm_net]
  }
}

# Taps
# Each channel and end-stack channel gets three taps along it, the spine a
# grid of 4 x 4 taps about 250 um apart, and each strip one. A tap is driven
# by its channel's mouth or by the quadrant that holds it.
set taps {}
proc add_tap {name region x y driver} {
  upvar taps taps
  set net [add_clock_buffer clk_tap_$name $x $y $driver]
  dict set taps $name [list $net $region $x $y]
}
foreach channel {CH1W CH2W CH1E CH2E} {
  lassign [dict get $regions $channel] x1 y1 x2 y2
  foreach index {0 1 2} {
    set x [expr {$x1 + ($x2 - $x1) * (2 * $index + 1) / 6.0}]
    add_tap ${channel}_$index $channel $x [expr {($y1 + $y2) / 2.0}] [dict get $quadrant_nets $channel]
  }
}
foreach column {0 1 2 3} {
  set x [expr {$spine_west + ($spine_east - $spine_west) * (2 * $column + 1) / 8.0}]
  foreach row {0 1 2 3} {
    set y [expr {$spine_south + ($spine_north - $spine_south) * (2 * $row + 1) / 8.0}]
    set quadrant [expr {$row < 2 ? "S" : "N"}][expr {$column < 2 ? "W" : "E"}]
    add_tap SPINE_${column}_$row SPINE $x $y [dict get $quadrant_nets $quadrant]
  }
}
foreach {stack north} {STS 0 STN 1} {
  lassign [dict get $regions $stack] x1 y1 x2 y2
  foreach index {0 1 2} {
    set x [expr {$x1 + ($x2 - $x1) * (2 * $index + 1) / 6.0}]
    set quadrant [expr {$north ? "N" : "S"}][expr {$index < 2 ? "W" : "E"}]
    add_tap ${stack}_$index $stack $x [expr {($y1 + $y2) / 2.0}] [dict get $quadrant_nets $quadrant]
  }
}
foreach strip {SW SE NW NE} {
  lassign [dict get $regions $strip] x1 y1 x2 y2
  add_tap $strip $strip [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [dict get $quadrant_nets $strip]
}
set ::clock_tap_nets [lmap {name tap} $taps {[lindex $tap 0] getName}]
puts "clock tree: [dict size $taps] taps"

# Nearest tap of a point, in um
# A point goes to the nearest tap of the region that holds it, so that no
# leaf spans a channel, and a point outside every region to the nearest
# tap.
proc nearest_tap {x y} {
  set home {}
  dict for {name box} $::clock_regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set home $name
    }
  }
  set best {}
  dict for {name tap} $::clock_taps {
    lassign $tap net region tap_x tap_y
    if {$home ne "" && $region ne $home} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}
set ::clock_regions $regions
set ::clock_taps $taps

# Take the clock gates off the clock
# Each gate is cloned at the leaves once the tree is built
# (flow/clock_finish.tcl), so the tree builder sees neither the gates nor
# their registers. Each gated register's tap is noted for the clones.
set ::clock_gate_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sinks {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term getInst] eq $inst} continue
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list [[$term getInst] getName] [nearest_tap [expr {double($x) / $unit}] [expr {double($y) / $unit}]]]
  }
  dict set ::clock_gate_sinks [$inst getName] $sinks
  [$inst findITerm CLK] disconnect
}
puts "clock tree: [dict size $::clock_gate_sinks] clock gates taken off clk, [llength [concat {*}[dict values $::clock_gate_sinks]]] gated registers"

# Free the spare registers for the tree
# The database refuses to reconnect a pin of a dont_touch cell, so a
# marked spare register stops the moves below and the tree builder
# (ODB-0370). The spare registers lose the mark here and get it back once
# the tree is finished (flow/clock_finish.tcl).
set spare_registers [lmap cell [get_cells -quiet spare_*_reg_*] {sta::sta_to_db_inst $cell}]
foreach inst $spare_registers {
  $inst setDoNotTouch 0
}
puts "clock tree: [llength $spare_registers] spare registers freed for the tree"

# Move every sink to a tap
set moved {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] eq "clk_root"} continue
  lassign [$inst getLocation] x y
  set best [nearest_tap [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  $pin connect [lindex [dict get $taps $best] 0]
  dict incr moved $best
}
foreach name [lsort [dict keys $moved]] {
  puts "clock tree: [dict get $moved $name] sinks on tap $name"
}
set spare_taps {}
foreach inst $spare_registers {
  dict incr spare_taps [[[$inst findITerm CLK] getNet] getName]
}
puts "clock tree: [llength $spare_registers] spare registers on [dict size $spare_taps] taps"
if {[llength [$clock_net getITerms]] != 1} {
  error "clock tree: clk still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks besides the root"
}

# Nets the tree builder buffers
# Every tap net and tck. A net left out here gets no tree, and the trunk
# and the H are not buffered again. Leaves hold at most 8 sinks within
# 100 um.
set tree_nets [concat $::clock_tap_nets tck]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none -repair_clock_nets -clk_nets $tree_nets]
puts "clock tree: [llength $tree_nets] nets for the tree builder"
