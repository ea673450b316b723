# Units into their regions

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

# Planned area of each unit
# A lane pair, its wrappers and collars keep to their channel and its
# mouth, and the event-store macros' wrappers and collars to their stack's
# channel and the strips beside it. The hit port and the configuration
# decoder stand at the spine's west side, the divider and the result port
# at its east side, and every other unit anywhere outside the channels.
# The collars of cal_even and cal_odd stay in the spine, which their
# macros face.
# A stack's channel reaches the spine only through the strips, since the
# macros block the layers that run north, so a cell of the spine placed in
# it made wires of twice their length.
set unit_areas {
  u_lane_0 CH1W u_lane_1 CH1W grid_0 CH1W grid_1 CH1W u_collar_grid_0 CH1W u_collar_grid_1 CH1W
  u_lane_2 CH2W u_lane_3 CH2W grid_2 CH2W grid_3 CH2W u_collar_grid_2 CH2W u_collar_grid_3 CH2W
  u_lane_4 CH1E u_lane_5 CH1E grid_4 CH1E grid_5 CH1E u_collar_grid_4 CH1E u_collar_grid_5 CH1E
  u_lane_6 CH2E u_lane_7 CH2E grid_6 CH2E grid_7 CH2E u_collar_grid_6 CH2E u_collar_grid_7 CH2E
  u_hit_port HIT u_config HIT u_divider RESULT u_result_port RESULT
  event_a_low STS event_b_low STS u_collar_event_a_low STS u_collar_event_b_low STS
  event_a_high STN event_b_high STN u_collar_event_a_high STN u_collar_event_b_high STN
}

# Label the named cells
# Synthesis keeps every collar's registers apart (flow/synth_collars.tcl),
# so each collar stands with its macro, and only the broadcast from the
# controller crosses the die.
set label {}
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> prefix]} {
    set area [expr {[dict exists $unit_areas $prefix] ? [dict get $unit_areas $prefix] : "SPINE"}]
    dict set label $inst $area
  } else {
    lappend free_cells $inst
  }
}
puts "regions: [dict size $label] named cells, [llength $free_cells] to label"

# Label the rest by their neighbours
# Each round gives a cell the area that most of its neighbours on nets of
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
  dict set label $inst SPINE
}
puts "regions: [llength $free_cells] cells without a labelled neighbour go to the spine"

# Boxes of each area
# A lane pair's mouth reaches 320 um into the spine and 230 um to either
# side of its channel's centre line. The port areas are 400 um deep and
# 600 um tall at mid-height.
set regions [floorplan::plan_regions]
lassign [dict get $regions SPINE] spine_west spine_south spine_east spine_north
lassign [floorplan::die_size] die_width die_height
set middle [expr {$die_height / 2.0}]
set area_boxes {}
foreach channel {CH1W CH2W CH1E CH2E} {
  lassign [dict get $regions $channel] x1 y1 x2 y2
  set centre [expr {($y1 + $y2) / 2.0}]
  set mouth_x [expr {[string match *W $channel] ? $spine_west : $spine_east - 320.0}]
  set mouth [list $mouth_x [expr {max($spine_south, $centre - 230.0)}] \
    [expr {$mouth_x + 320.0}] [expr {min($spine_north, $centre + 230.0)}]]
  set halo $floorplan::halo_pin
  dict set area_boxes $channel [list [list $x1 [expr {$y1 + $halo}] $x2 [expr {$y2 - $halo}]] $mouth]
}
dict set area_boxes HIT [list [list $spine_west [expr {$middle - 300.0}] [expr {$spine_west + 400.0}] [expr {$middle + 300.0}]]]
dict set area_boxes RESULT [list [list [expr {$spine_east - 400.0}] [expr {$middle - 300.0}] $spine_east [expr {$middle + 300.0}]]]
foreach stack {STS STN} strips {{SW SE} {NW NE}} {
  lassign [dict get $regions $stack] x1 y1 x2 y2
  set halo $floorplan::halo_pin
  dict set area_boxes $stack [concat [list [list $x1 [expr {$y1 + $halo}] $x2 [expr {$y2 - $halo}]]] \
    [lmap name $strips {dict get $regions $name}]]
}
dict set area_boxes SPINE [lmap name {SPINE SW SE NW NE} {dict get $regions $name}]

# Move every cell outside its area into the nearest box
# A moved cell lands up to 30 um inside the box edge, at random, so that
# the moved cells do not pile up along it.
expr {srand(1)}
set moved {}
dict for {inst name} $label {
  lassign [$inst getLocation] x y
  set cx [expr {double($x) / $unit}]
  set cy [expr {double($y) / $unit}]
  set best {}
  foreach box [dict get $area_boxes $name] {
    lassign $box x1 y1 x2 y2
    set nx [expr {min(max($cx, $x1), $x2)}]
    set ny [expr {min(max($cy, $y1), $y2)}]
    set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny $box]
    }
  }
  lassign $best distance nx ny box
  if {$distance <= 0.0} continue
  lassign $box x1 y1 x2 y2
  set depth [expr {5.0 + rand() * 25.0}]
  set nx [expr {min(max($nx, $x1 + $depth), $x2 - $depth)}]
  set ny [expr {min(max($ny, $y1 + $depth), $y2 - $depth)}]
  $inst setLocation [expr {round($nx * $unit)}] [expr {round($ny * $unit)}]
  dict incr moved $name
}
dict for {name count} $moved {
  puts "regions: $count cells moved into the $name area"
}

# Spread them from there
# A high initial density penalty spreads the moved cells where they stand,
# before the wires can pull them back.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -init_density_penalty 0.01 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Count the cells still outside their area
set outside {}
dict for {inst name} $label {
  lassign [$inst getLocation] x y
  set cx [expr {double($x) / $unit}]
  set cy [expr {double($y) / $unit}]
  set inside 0
  foreach box [dict get $area_boxes $name] {
    lassign $box x1 y1 x2 y2
    if {$cx >= $x1 - 10.0 && $cx <= $x2 + 10.0 && $cy >= $y1 - 10.0 && $cy <= $y2 + 10.0} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict incr outside $name
  }
}
dict for {name count} $outside {
  puts "regions: $count cells of the $name area still outside it"
}

# Take the spine's cells out of the stacks' channels again
# Placement pulls logic of the spine back towards the event-store
# registers, into channels whose wires reach the spine only round the
# stack. Those cells go to the nearest box of their own area once more,
# and detailed placement legalises them where they land.
set cleared 0
dict for {inst name} $label {
  if {$name in {STS STN}} continue
  lassign [$inst getLocation] x y
  set cx [expr {double($x) / $unit}]
  set cy [expr {double($y) / $unit}]
  set inside 0
  foreach stack {STS STN} {
    lassign [dict get $regions $stack] x1 y1 x2 y2
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
      set inside 1
    }
  }
  if {!$inside} continue
  set best {}
  foreach box [dict get $area_boxes $name] {
    lassign $box x1 y1 x2 y2
    set nx [expr {min(max($cx, $x1), $x2)}]
    set ny [expr {min(max($cy, $y1), $y2)}]
    set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $box]
    }
  }
  lassign [lindex $best 1] x1 y1 x2 y2
  set depth [expr {5.0 + rand() * 25.0}]
  set nx [expr {min(max($cx, $x1 + $depth), $x2 - $depth)}]
  set ny [expr {min(max($cy, $y1 + $depth), $y2 - $depth)}]
  $inst setLocation [expr {round($nx * $unit)}] [expr {round($ny * $unit)}]
  incr cleared
}
puts "regions: $cleared cells of other areas taken out of the stacks' channels"

# Bring every collar back to its macro
# Placement pulls a collar's fail flag towards the controller that reads
# it, and with it the clear and compare registers and the end of the
# compare tree, so the compare of the macro's word crossed the die. Each
# collar's registers, and the logic that feeds nothing but them, go back
# to the macro's channel, its stack's channel or the spine in front of
# cal_even and cal_odd. Only the broadcast and the flag's wire to the
# controller stay long.
set collar_boxes {}
dict for {prefix name} $unit_areas {
  if {[string match u_collar_* $prefix]} {
    dict set collar_boxes $prefix [lindex [dict get $area_boxes $name] 0]
  }
}
set stack_west [lindex [dict get $regions SW] 2]
set stack_east [lindex [dict get $regions SE] 0]
dict set collar_boxes u_collar_cal_even [list $stack_west $spine_south $stack_east [expr {$spine_south + 100.0}]]
dict set collar_boxes u_collar_cal_odd [list $stack_west [expr {$spine_north - 100.0}] $stack_east $spine_north]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

dict for {collar box} $collar_boxes {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "$collar.*" [$inst getName]] && [is_register $inst]} {
      dict set members $inst 1
    }
  }
  if {![dict size $members]} {
    error "regions: $collar has no registers"
  }

  # Add each driver whose loads are all in the collar already
  set added 1
  while {$added} {
    set added 0
    foreach inst [dict keys $members] {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[dict exists $members $cell] || [$cell isFixed] || [[$cell getMaster] isBlock] || [is_register $cell]} continue
        set own 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal]} continue
          set output_net [$output getNet]
          if {$output_net eq "NULL"} continue
          if {[llength [$output_net getBTerms]]} {
            set own 0
          }
          foreach load [$output_net getITerms] {
            if {$load ne $output && ![dict exists $members [$load getInst]]} {
              set own 0
            }
          }
        }
        if {$own} {
          dict set members $cell 1
          set added 1
        }
      }
    }
  }

  # Move the cells outside the box into it
  lassign $box x1 y1 x2 y2
  set count 0
  foreach inst [dict keys $members] {
    lassign [$inst getLocation] x y
    set cx [expr {double($x) / $unit}]
    set cy [expr {double($y) / $unit}]
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} continue
    set depth [expr {5.0 + rand() * 25.0}]
    set nx [expr {min(max($cx, $x1 + $depth), $x2 - $depth)}]
    set ny [expr {min(max($cy, $y1 + $depth), $y2 - $depth)}]
    $inst setLocation [expr {round($nx * $unit)}] [expr {round($ny * $unit)}]
    incr count
  }
  puts "regions: $collar has [dict size $members] cells, $count moved back beside its macro"
}
