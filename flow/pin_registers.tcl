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
