# Macro output registers

# Place each macro's output registers at its pins
# The grid read leaves about 1 ns for wire and skew, so every register
# that takes A_DOUT directly is fixed in the first two rows outside the pin
# edge's halo, under its pin, before global placement.
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set halo [expr {round(20.0 * $unit)}]
set placed 0
set farthest 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]

  # Registers fed by the macro's data outputs, by pin position
  set registers {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend registers [list $inst [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
      }
    }
  }

  # Rows beside the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$pins_north && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    } elseif {!$pins_north && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    }
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 1]
  if {[llength $rows] < 2} {
    error "pin registers: no rows beside [$macro getName]"
  }

  # Fill the two rows from west to east
  set free_from {}
  foreach entry $rows {
    dict set free_from [lindex $entry 0] -1
  }
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [dict keys $free_from] {
      set origin [lindex [$row getOrigin] 0]
      set site [[$row getSite] getWidth]
      set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
      set x [expr {max($x, [dict get $free_from $row])}]
      if {$best eq "" || $x < [lindex $best 1]} {
        set best [list $row $x]
      }
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict set free_from $row [expr {$x + $width}]
    set farthest [expr {max($farthest, abs($x + $width / 2 - $pin_x))}]
    incr placed
  }
}
puts [format "pin registers: %d placed, at most %.1f um east or west of their pin" $placed [expr {double($farthest) / $unit}]]

# Place the hit bus registers at the spine's west side
# The hit pins face them across the west column, so each wire crosses the
# column straight on Metal5. They fill the rows of the pins' band from the
# column's halo eastward, four to a row, and pin placement then orders the
# pins to match.
source flow/geometry.tcl
lassign [floorplan::die_size] die_width die_height
set spine_west [lindex [dict get [floorplan::plan_regions] SPINE] 0]
set band_south [expr {round(($die_height / 2.0 - 70.0) * $unit)}]
set band_north [expr {round(($die_height / 2.0 + 70.0) * $unit)}]
set registers {}
foreach port [$block getBTerms] {
  if {![string match hit_* [$port getName]] || [$port getIoType] ne "INPUT"} continue
  foreach load [[$port getNet] getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $band_south || [$row_box yMax] > $band_north} continue
  if {[$row_box xMin] > round(($spine_west + 1.0) * $unit) || [$row_box xMax] < round($spine_west * $unit)} continue
  lappend rows $row
}
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows]
set per_row [expr {int(ceil(double([llength $registers]) / max(1, [llength $rows])))}]
if {![llength $rows] || $per_row > 6} {
  error "pin registers: [llength $rows] rows at the spine's west side for [llength $registers] hit registers"
}
set by_name {}
foreach inst $registers {
  dict set by_name [$inst getName] $inst
}
set index 0
foreach name [lsort -dictionary [dict keys $by_name]] {
  set inst [dict get $by_name $name]
  set row [lindex $rows [expr {$index / $per_row}]]
  if {$index % $per_row == 0} {
    set x [[$row getBBox] xMin]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + 2 * [[$row getSite] getWidth]}]
  incr index
}
puts "pin registers: [llength $registers] hit bus registers in [llength $rows] rows at the spine's west side"
