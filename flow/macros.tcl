# Macro placement

source flow/geometry.tcl

# Place every macro on its row
# -exact keeps the planned corner, because the macro's pins do not share one
# offset to the track grid.
set plan [floorplan::plan_macros]
dict for {wrapper place} $plan {
  lassign $place x y orientation row column
  set inst [floorplan::find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts "floorplan: [$inst getName] at ($x, $y) $orientation, row $row column $column"
}

# Check that the pins face a channel
# MX puts the pin edge north and R0 south, and the space on that side must
# be a channel, never the keep-out or the die margin.
set rows [dict keys $floorplan::row_space]
dict for {wrapper place} $plan {
  lassign $place x y orientation row
  set inst [floorplan::find_macro $wrapper]
  set box [$inst getBBox]
  set pin_y {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_y [[$pin getBBox] yMin]
    }
  }
  set facing [expr {[tcl::mathfunc::min {*}$pin_y] > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
  if {$facing eq "north"} {
    set channel [dict get $floorplan::row_space $row]
  } else {
    set below [lindex $rows [expr {[lsearch -exact $rows $row] - 1}]]
    set channel [expr {$below eq "" ? 0.0 : [dict get $floorplan::row_space $below]}]
  }
  if {$channel < 100.0} {
    error "floorplan: [$inst getName] faces its pins $facing onto $channel um"
  }
}
puts "floorplan: every macro faces its pins onto a channel"
