# Clock trunk

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Drop the partial blockages
# They served global placement only. The tree builder takes them for
# obstructions and moves its buffers out of the column gaps, off the die.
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

# Trunk position
# The root buffer sits beside the clk pin in the east column gap, and the
# trunk runs north in that gap.
set plan [floorplan::plan_macros]
set regions [floorplan::plan_regions]
set trunk_x [expr {[lindex [dict get $plan grid_2] 0] - $floorplan::column_gap / 2.0}]
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $unit}]

# Place one buffer
proc add_clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  set unit [[$block getTech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Root and trunk
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
add_clock_buffer clk_root $trunk_x [expr {$core_south + 5.0}] $clock_net $trunk_net

# Branches and taps, one for each region
# A branch buffer on the trunk at the region's height drives the tap
# buffer at the region's centre, so every tap is two buffers below the
# root. L3 begins at the gap's centre line, so its branch stands just
# east of the trunk.
set ::clock_tap_nets {}
dict for {name box} $regions {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set branch_net [odb::dbNet_create $block clk_branch_${name}_net]
  $branch_net setSigType CLOCK
  add_clock_buffer clk_branch_$name [expr {$name eq "L3" ? $trunk_x + 20.0 : $trunk_x}] $y $trunk_net $branch_net
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  add_clock_buffer clk_tap_$name $x $y $branch_net $net
  dict set taps $name [list $net $x1 $y1 $x2 $y2]
  lappend ::clock_tap_nets clk_$name
  puts [format "clock tree: tap %s at (%.1f, %.1f)" $name $x $y]
}

# Move every sink to its region's tap
# A sink outside every region (in a gap or margin) goes to the nearest one.
set moved {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match clk_root [$inst getName]]} continue
  lassign [$inst getLocation] px py
  set x [expr {double($px) / $unit}]
  set y [expr {double($py) / $unit}]
  set best {}
  dict for {name tap} $taps {
    lassign $tap net x1 y1 x2 y2
    set dx [expr {max(0.0, $x1 - $x, $x - $x2)}]
    set dy [expr {max(0.0, $y1 - $y, $y - $y2)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [lindex [dict get $taps $best] 0]
  dict incr moved $best
}
dict for {name count} $moved {
  puts "clock tree: $count sinks on the $name tap"
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clock tree: clk still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks besides the root"
}

# Nets the tree builder buffers
# Every tap net, every gated clock and tck. A net left out here gets no
# tree, and the trunk itself is not buffered again.
set tree_nets $::clock_tap_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets tck
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none -repair_clock_nets -clk_nets $tree_nets]
puts "clock tree: [llength $tree_nets] nets for the tree builder"
