# Placed density of the floorplan regions

set results $::env(FLOW_RESULTS)
read_db $results/3_place.odb
source flow/geometry.tcl

set block [ord::get_db_block]
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]

# Box of an odb object, in microns
proc microns {box} {
  global unit
  return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# Length of an interval less the union of others
proc free_length {low high cuts} {
  set length 0.0
  set at $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $at} continue
    if {$cut_low >= $high} break
    set length [expr {$length + max(0.0, $cut_low - $at)}]
    set at [expr {max($at, $cut_high)}]
  }
  return [expr {$length + max(0.0, $high - $at)}]
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [microns [$blockage getBBox]]
}

dict for {name region} [floorplan::plan_regions] {
  lassign $region x1 y1 x2 y2

  # Free row area
  # A row segment under a placement blockage is not free.
  set free 0.0
  foreach row [$block getRows] {
    lassign [microns [$row getBBox]] row_x1 row_y1 row_x2 row_y2
    if {$row_y1 < $y1 || $row_y2 > $y2} continue
    set low [expr {max($row_x1, $x1)}]
    set high [expr {min($row_x2, $x2)}]
    if {$high <= $low} continue
    set cuts {}
    foreach blockage $blockages {
      lassign $blockage b_x1 b_y1 b_x2 b_y2
      if {$b_y2 <= $row_y1 || $b_y1 >= $row_y2} continue
      lappend cuts [list $b_x1 $b_x2]
    }
    set free [expr {$free + [free_length $low $high $cuts] * ($row_y2 - $row_y1)}]
  }

  # Standard-cell area by cell centre
  # Gates lose their unit's name in flat synthesis, so units are counted by
  # their registers.
  set used 0.0
  set count 0
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [microns [$inst getBBox]] c_x1 c_y1 c_x2 c_y2
    set x [expr {($c_x1 + $c_x2) / 2.0}]
    set y [expr {($c_y1 + $c_y2) / 2.0}]
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    set used [expr {$used + ($c_x2 - $c_x1) * ($c_y2 - $c_y1)}]
    incr count
    if {[$master findMTerm CLK] ne "NULL" && [regexp {^([^.]+)\.} [$inst getName] -> unit_name]} {
      dict incr units $unit_name
    }
  }

  puts [format "report: region %-3s %6d cells, %9.0f um2 in %9.0f um2 free, density %5.1f%%" \
    $name $count $used $free [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
  set largest {}
  foreach {unit_name registers} [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 9] {
    lappend largest "$unit_name $registers"
  }
  puts "report:   registers by unit: [join $largest {, }]"
}

# Nets across the column edges and the end stacks
# A net crosses a column edge when it has pins both in the column (its
# channels, its macros or the die edge beside it) and in the spine. It goes
# through a mouth when every column pin of it lies in one channel, and
# over the macros on Metal5 otherwise. A net crosses an end stack when it
# has pins on both sides of the stack, or in its channel and outside it.
set regions [floorplan::plan_regions]
lassign [dict get $regions SPINE] spine_west spine_south spine_east spine_north
lassign [floorplan::die_size] die_width die_height

proc place_of {x y} {
  global regions spine_west spine_east
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  if {$x < $spine_west} {
    return WEST
  } elseif {$x > $spine_east} {
    return EAST
  }
  return SPINE
}

set crossings {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set places {}
  foreach pin [$net getITerms] {
    lassign [microns [$pin getBBox]] x1 y1 x2 y2
    dict set places [place_of [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] 1
  }
  foreach pin [$net getBTerms] {
    set bpin [lindex [$pin getBPins] 0]
    if {$bpin eq ""} continue
    lassign [microns [lindex [$bpin getBoxes] 0]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    dict set places [expr {$x < 1.0 ? "WEST" : ($x > $die_width - 1.0 ? "EAST" : [place_of $x [expr {($y1 + $y2) / 2.0}]])}] 1
  }
  set places [dict keys $places]
  set inner 0
  set column(W) {}
  set column(E) {}
  foreach place $places {
    switch -glob $place {
      SPINE - SW - SE - NW - NE { set inner 1 }
      WEST - CH?W { lappend column(W) $place }
      EAST - CH?E { lappend column(E) $place }
    }
  }
  foreach side {W E} {
    if {![llength $column($side)] || !$inner} continue
    set way [expr {[llength $column($side)] == 1 && [string match CH* [lindex $column($side) 0]] ? "mouth" : "macros"}]
    dict incr crossings "$side column edge, through a $way"
  }
  foreach {stack sides channel} {south {SW SE} STS north {NW NE} STN} {
    lassign $sides west east
    if {$west in $places && $east in $places} {
      dict incr crossings "$stack stack, from strip to strip"
    }
    if {$channel in $places && [llength $places] > 1} {
      dict incr crossings "$stack stack, out of its channel"
    }
  }
}
foreach name [lsort [dict keys $crossings]] {
  puts [format "report: %6d nets across the %s" [dict get $crossings $name] $name]
}

# Collar registers beside their macros
# Each collar's registers should lie in its macro's channel or stack, or
# in the spine for cal_even and cal_odd, within a short wire of the macro.
foreach wrapper [lsort [dict keys [floorplan::plan_macros]]] {
  set macro_box [microns [[floorplan::find_macro $wrapper] getBBox]]
  lassign $macro_box m_x1 m_y1 m_x2 m_y2
  set box {}
  set places {}
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "u_collar_${wrapper}.*" [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    lassign [microns [$inst getBBox]] c_x1 c_y1 c_x2 c_y2
    set x [expr {($c_x1 + $c_x2) / 2.0}]
    set y [expr {($c_y1 + $c_y2) / 2.0}]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box b_x1 b_y1 b_x2 b_y2
    set box [list [expr {min($b_x1, $x)}] [expr {min($b_y1, $y)}] [expr {max($b_x2, $x)}] [expr {max($b_y2, $y)}]]
    dict incr places [place_of $x $y]
    set distance [expr {max(0.0, $m_x1 - $x, $x - $m_x2) + max(0.0, $m_y1 - $y, $y - $m_y2)}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
  if {!$count} {
    puts "report: collar u_collar_$wrapper has no registers"
    continue
  }
  lassign $box b_x1 b_y1 b_x2 b_y2
  puts [format "report: collar %-22s %3d registers in (%.0f %.0f)-(%.0f %.0f), farthest %4.0f um from the macro, %s" \
    u_collar_$wrapper $count $b_x1 $b_y1 $b_x2 $b_y2 $farthest [join [lmap {name n} $places {format "%s %d" $name $n}] {, }]]
}
