# Channel straps and chip taps

source flow/geometry.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set unit [$tech getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

# Supply shapes of one net on one layer
proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Find the macro grids' via from Metal5 to TopMetal1
# A channel strap crosses a TopMetal1 strap exactly as a macro strap does,
# so the same via array fits.
set strap_via {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq ""} continue
    if {[$via getBottomLayer] eq $metal5 && [$via getTopLayer] eq $top_metal1} {
      set strap_via $via
    }
  }
}
if {$strap_via eq ""} {
  error "pdn: the macro grids made no via from Metal5 to TopMetal1"
}

# Clear the pin bands over the grid columns
# The hit and result wires cross the columns on Metal5 at mid-height, where
# the macros' own straps would cover a quarter of the tracks and push wires
# under them into detours along the die edge. The macro straps in those
# bands are taken out with their vias, and the macros keep the rest.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
lassign [dict get [floorplan::plan_regions] SPINE] spine_west - spine_east
set bands [list \
  [list [$die xMin] [expr {round($spine_west * $unit)}] [expr {$middle - round(75.0 * $unit)}] [expr {$middle + round(75.0 * $unit)}]] \
  [list [expr {round($spine_east * $unit)}] [$die xMax] [expr {$middle - round(45.0 * $unit)}] [expr {$middle + round(45.0 * $unit)}]]]
set cleared 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set cut {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
      foreach band $bands {
        lassign $band x1 x2 y1 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          incr cleared
        }
      }
    }
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $cut {
        lassign $strap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "pdn: $cleared macro straps cleared from the pin bands"

# Channel straps
# Metal5 straps 5 um wide run east to west through the spine, the grid
# channels and the end stacks' channels, centred on Metal1 rails and on
# that rail's net, so that a strap never covers a rail stack of the other
# net. The spine takes every third rail, a strap every 22.68 um for each
# net. The channels take two of every four such rails, one of each net,
# a strap every 45.36 um for each net, because the lanes' wires run along
# them on Metal5 as well.
set strap_half [expr {round(2.5 * $unit)}]
set regions [dict filter [floorplan::plan_regions] key CH* SPINE ST*]
set rails {}
foreach net_name {VDD VSS} {
  foreach box [supply_boxes [$block findNet $net_name] $metal1] {
    dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
  }
}
set rail_ys [lsort -integer [dict keys $rails]]
set straps 0
for {set index 0} {$index < [llength $rail_ys]} {incr index 3} {
  set y [lindex $rail_ys $index]
  set net [$block findNet [dict get $rails $y]]

  # Join the regions that this rail crosses
  set spans {}
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$name ne "SPINE" && ($index / 3) % 4 >= 2} continue
    if {$y - $strap_half >= round($y1 * $unit) && $y + $strap_half <= round($y2 * $unit)} {
      lappend spans [list [expr {round($x1 * $unit)}] [expr {round($x2 * $unit)}]]
    }
  }
  if {![llength $spans]} continue
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }

  # Draw the strap and drop vias to every TopMetal1 strap of its net
  set wire [lindex [$net getSWires] 0]
  foreach span $merged {
    lassign $span low high
    odb::dbSBox_create $wire $metal5 $low [expr {$y - $strap_half}] $high [expr {$y + $strap_half}] STRIPE
    incr straps
    foreach strap [supply_boxes $net $top_metal1] {
      if {[$strap xMin] < $low || [$strap xMax] > $high} continue
      odb::dbSBox_create $wire $strap_via [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
    }
  }
}
puts "pdn: $straps Metal5 channel straps"

# Tap points, as fractions of the die
# The chip's TopMetal2 rails cross the block in pairs at a quarter, a half
# and three quarters of its height, and feed each net at these five points.
set die [$block getDieArea]
set tap_points {{0.25 0.25} {0.75 0.25} {0.5 0.5} {0.25 0.75} {0.75 0.75}}

# Width of a strap that takes a tap
# The chip's via array lands on it, so it is twice as wide as a plain strap.
set tap_strap_half [expr {round(10.0 * $unit)}]

# Widen the TopMetal1 strap nearest each tap
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach point $tap_points {
    lassign $point fx fy
    set x [expr {round([$die xMin] + $fx * [$die dx])}]
    set y [expr {round([$die yMin] + $fy * [$die dy])}]
    set nearest {}
    foreach strap [supply_boxes $net $top_metal1] {
      if {$y < [$strap yMin] || $y > [$strap yMax]} continue
      set distance [expr {abs(([$strap xMin] + [$strap xMax]) / 2 - $x)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $strap
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "pdn: no TopMetal1 strap of $net_name reaches the tap at ($fx, $fy)"
    }
    set centre [expr {([$nearest xMin] + [$nearest xMax]) / 2}]
    if {[$nearest getDX] < 2 * $tap_strap_half} {
      set wire [$nearest getSWire]
      set bottom [$nearest yMin]
      set top [$nearest yMax]
      odb::dbSBox_destroy $nearest
      odb::dbSBox_create $wire $top_metal1 [expr {$centre - $tap_strap_half}] $bottom \
        [expr {$centre + $tap_strap_half}] $top STRIPE
    }
    lappend sources [list $net_name [expr {double($centre) / $unit}] [expr {double($y) / $unit}]]
  }
}

# Report the taps for sign-off
set report [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach source $sources {
    lassign $source name x y
    if {$name ne $net_name} continue
    puts [format "pdn: %s tap on TopMetal1 at (%.2f, %.2f)" $name $x $y]
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report
