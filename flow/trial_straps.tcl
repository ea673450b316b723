# Trial macro-grid thinning

# Remove every other Metal5 strap pair over the macros
# This is a what-if for global routing only, so that the router sees the
# Metal5 tracks that a sparser macro grid would leave. The database it
# writes has no valid power grid.
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set period [expr {40 * $unit}]
set margin [expr {10 * $unit}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Find the straps to drop
set dropped {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "Metal5"} continue
      foreach macro $macros {
        if {[$box xMin] < [$macro xMin] - $margin || [$box xMax] > [$macro xMax] + $margin} continue
        if {[$box yMin] < [$macro yMin] || [$box yMax] > [$macro yMax]} continue
        if {(([$box yMin] - [$macro yMin]) % $period) >= $period / 2} {
          lappend dropped [list $net $box]
        }
      }
    }
  }
}

# Stop when no strap matched
if {$dropped eq {}} {
  error "trial: no Metal5 macro strap found to drop"
}

# Drop them with their vias
set vias 0
foreach item $dropped {
  lassign $item net strap
  set y1 [$strap yMin]
  set y2 [$strap yMax]
  set x1 [$strap xMin]
  set x2 [$strap xMax]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
        odb::dbSBox_destroy $box
        incr vias
      }
    }
  }
  odb::dbSBox_destroy $strap
}
puts "trial: dropped [llength $dropped] Metal5 macro straps and $vias vias"
