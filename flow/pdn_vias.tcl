# Overlapping TopVia1 arrays of the power grid
#
# Where a Metal1 rail ends under a TopMetal1 strap beside one of the end
# stacks, the grid generator puts the rail's via stack (Metal1 to TopMetal1,
# clipped to the overlap) inside the TopVia1 array that joins a Metal5 strap
# to the same TopMetal1 strap. The two arrays' cuts then overlap: sign-off's
# DRC of the wide grid's routed database found 56 TopVia1 width (TV1.a) and
# 112 TopVia1 spacing (TV1.b) violations and one Metal5 notch (M5.b), all at
# the west TopMetal1 strap of the spine (x 906 to 909 um) on seven rail rows
# beside the stacks, and nothing else.
#
# Of two TopVia1 arrays of one net that overlap, the smaller is removed, with
# the Metal5 and TopMetal1 enclosures that it carries; the larger one joins
# the same strap, and the rail keeps its stack up to Metal5. This runs on the
# routed database before the final report writes the GDS, and changes no
# signal wire. A database with no such pair passes unchanged.

namespace eval pdn_vias {}
set block [ord::get_db_block]

# Every TopVia1 array of a net, with its area
proc pdn_vias::topvia_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set pdn_vias::removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set boxes [pdn_vias::topvia_boxes $net]
  set doomed {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $boxes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $boxes $j]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set area_a [expr {double([$a xMax] - [$a xMin]) * ([$a yMax] - [$a yMin])}]
        set area_b [expr {double([$b xMax] - [$b xMin]) * ([$b yMax] - [$b yMin])}]
        set small [expr {$area_a < $area_b ? $a : $b}]
        if {$small ni $doomed} {
          lappend doomed $small
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach box $doomed {
    puts [format "pdn_vias: %s removes a TopVia1 array at (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbSBox_destroy $box
    incr pdn_vias::removed
  }
}
puts "pdn_vias: $pdn_vias::removed overlapping TopVia1 arrays removed"
