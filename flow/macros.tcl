# Macro placement

source flow/geometry.tcl

# Place every macro in its column or end stack
# -exact keeps the planned corner, because the macro's pins do not share one
# offset to the track grid.
set plan [floorplan::plan_macros]
dict for {wrapper place} $plan {
  lassign $place x y orientation group
  set inst [floorplan::find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts "floorplan: [$inst getName] at ($x, $y) $orientation, $group"
}
puts [format "floorplan: grid channels %.2f um between macros" [floorplan::channel_height]]

# Check that the pins face a channel or the open spine
# The space beyond the pin edge must be a region for cells, never a
# keep-out or the die margin.
set regions [floorplan::plan_regions]
dict for {wrapper place} $plan {
  set inst [floorplan::find_macro $wrapper]
  set box [$inst getBBox]
  set unit [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set pin_y {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_y [[$pin getBBox] yMin]
    }
  }
  set north [expr {[tcl::mathfunc::min {*}$pin_y] > ([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {($north ? [$box yMax] / $unit + 30.0 : [$box yMin] / $unit - 30.0)}]
  set facing {}
  dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set facing $name
    }
  }
  if {$facing eq ""} {
    error "floorplan: [$inst getName] faces its pins [expr {$north ? "north" : "south"}] onto no region"
  }
  puts "floorplan: [$inst getName] faces $facing"
}
