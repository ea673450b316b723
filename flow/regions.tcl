# Units into their regions

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

# Planned region of each unit
# Registers and other named cells carry their unit's instance name. The
# wrappers and collars follow their macro's lane or store.
set unit_regions {
  u_lane_0 CH1 u_lane_1 CH1 u_lane_2 CH1 u_lane_3 CH1 u_lane_4 CH1 u_lane_5 CH1
  grid_0 CH1 grid_1 CH1 grid_2 CH1 grid_3 CH1 grid_4 CH1 grid_5 CH1
  u_collar_grid_0 CH1 u_collar_grid_1 CH1 u_collar_grid_2 CH1
  u_collar_grid_3 CH1 u_collar_grid_4 CH1 u_collar_grid_5 CH1
  u_lane_6 CH2 u_lane_7 CH2 grid_6 CH2 grid_7 CH2 u_collar_grid_6 CH2 u_collar_grid_7 CH2
  u_hit_port CH3 u_config CH3 u_calibration CH3 u_event_store CH3 u_reset_core CH3
  cal_even CH3 cal_odd CH3 event_a_low CH3 event_a_high CH3 event_b_low CH3 event_b_high CH3
  u_collar_cal_even CH3 u_collar_cal_odd CH3 u_collar_event_a_low CH3
  u_collar_event_a_high CH3 u_collar_event_b_low CH3 u_collar_event_b_high CH3
  u_waveform L3 u_divider L3 u_result_port L3 u_pass_control L3 u_score_compare L3
  u_centroid L3 u_mbist L3 u_tap L3
}

# Label the named cells
set label {}
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> prefix] && [dict exists $unit_regions $prefix]} {
    dict set label $inst [dict get $unit_regions $prefix]
  } else {
    lappend free_cells $inst
  }
}
puts "regions: [dict size $label] named cells, [llength $free_cells] to label"

# Label the rest by their neighbours
# Each round gives a cell the region that most of its neighbours on nets of
# up to 16 pins have, until no cell changes.
for {set round 0} {$round < 30} {incr round} {
  set changed 0
  set waiting {}
  foreach inst $free_cells {
    set votes {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && [dict exists $label $other]} {
          dict incr votes [dict get $label $other]
        }
      }
    }
    if {[dict size $votes]} {
      dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr changed
    } else {
      lappend waiting $inst
    }
  }
  set free_cells $waiting
  if {!$changed} break
}
foreach inst $free_cells {
  dict set label $inst L3
}
puts "regions: [llength $free_cells] cells without a labelled neighbour go to L3"

# Region boxes
# The CH3 units outgrew CH3, so they may also take column 1 of CH2, beside
# the calibration tables, and lanes 6 and 7 keep the rest of CH2.
set regions [floorplan::plan_regions]
set plan [floorplan::plan_macros]
set split [expr {[lindex [dict get $plan grid_1] 0] - $floorplan::column_gap / 2.0}]
lassign [dict get $regions CH2] x1 y1 x2 y2
set region_boxes [list \
  CH1 [list [dict get $regions CH1]] \
  CH2 [list [list $split $y1 $x2 $y2]] \
  CH3 [list [dict get $regions CH3] [list $x1 $y1 $split $y2]] \
  L3 [list [dict get $regions L3]]]

# Move every cell outside its region into the nearest box
# Placement put whole lanes beside the wrong side of a macro row, and the
# nets to their macros then crossed the row. A moved cell keeps its x and
# takes a random height in the box, so that the moved cells do not pile up
# along its edge.
expr {srand(1)}
set moved 0
dict for {inst name} $label {
  lassign [$inst getLocation] x y
  set cx [expr {double($x) / $unit}]
  set cy [expr {double($y) / $unit}]
  set best {}
  foreach box [dict get $region_boxes $name] {
    lassign $box x1 y1 x2 y2
    set inside_y [expr {$cy >= $y1 + 5.0 && $cy <= $y2 - 10.0}]
    set nx [expr {min(max($cx, $x1 + 5.0), $x2 - 5.0)}]
    set ny [expr {$inside_y ? $cy : $y1 + 5.0 + rand() * ($y2 - $y1 - 15.0)}]
    set distance [expr {abs($nx - $cx) + ($inside_y ? 0.0 : min(abs($cy - $y1), abs($cy - $y2)))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  lassign $best distance nx ny
  if {$distance > 0.0} {
    $inst setLocation [expr {round($nx * $unit)}] [expr {round($ny * $unit)}]
    incr moved
  }
}
puts "regions: $moved cells moved into their regions"

# Spread them from there
# A high initial density penalty spreads the moved cells where they stand,
# before the wires can pull them back across the macro rows.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -init_density_penalty 0.01 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
