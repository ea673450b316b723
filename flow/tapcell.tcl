# Halos, keep-out and rows

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set plan [floorplan::plan_macros]

# Block the halos
# Standard cells keep 20 um from a macro's pin edge and 10 um from its other
# edges.
dict for {wrapper place} $plan {
  lassign $place x y orientation
  set inst [floorplan::find_macro $wrapper]
  set box [$inst getBBox]
  lassign [floorplan::macro_halo $orientation] west south east north
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($west * $unit)}] \
    [expr {[$box yMin] - round($south * $unit)}] \
    [expr {[$box xMax] + round($east * $unit)}] \
    [expr {[$box yMax] + round($north * $unit)}]
}

# Block the keep-out between R2 and R3
# The back-to-back rows face each other with no pins, so cells there would
# have no short way out and only add blocked wiring.
foreach {south north} {grid_3 grid_6 grid_4 grid_7} {
  set lower [[floorplan::find_macro $south] getBBox]
  set upper [[floorplan::find_macro $north] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$lower xMin] - round($::floorplan::halo_side * $unit)}] [$lower yMax] \
    [expr {[$lower xMax] + round($::floorplan::halo_side * $unit)}] [$upper yMin]
}

# Cut the rows at the macros
# The wider halo on the pin edges is a blockage above, so the rows only need
# the narrow side halo here.
cut_rows -halo_width_x $::floorplan::halo_side -halo_width_y $::floorplan::halo_side


# Thin the cells beside the macro rows
# North-south wires cross a macro row only in the column gaps and the edge
# strips, since the macros block Metal1 to Metal4. Cells there took the
# Metal2 tracks that those wires need, so the gaps and strips beside every
# macro row keep at most a fifth of their area for cells. The east strip
# beside L3 stays open, since L3 holds no macro.
set regions [floorplan::plan_regions]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $unit}]
set core_east [expr {double([$core xMax]) / $unit}]
set die_north [expr {double([[$block getDieArea] yMax]) / $unit}]
set macro_width [expr {double([[[floorplan::find_macro grid_0] getMaster] getWidth]) / $unit}]
set column_west {}
foreach wrapper {grid_0 grid_1 grid_2} {
  lappend column_west [lindex [dict get $plan $wrapper] 0]
}
set halo $::floorplan::halo_side
set strips [list \
  west $core_west [expr {[lindex $column_west 0] - $halo}] \
  gap_west [expr {[lindex $column_west 0] + $macro_width + $halo}] [expr {[lindex $column_west 1] - $halo}] \
  gap_east [expr {[lindex $column_west 1] + $macro_width + $halo}] [expr {[lindex $column_west 2] - $halo}] \
  east [expr {[lindex $column_west 2] + $macro_width + $halo}] $core_east]
set r2_north [lindex [dict get $regions L3] 1]
set r4_south [lindex [dict get $regions CH2] 3]
set r4_north [lindex [dict get $regions CH3] 1]
set r5_south [lindex [dict get $regions CH3] 3]
set tall_north [lindex [dict get $regions CH2] 1]
foreach {name west east} $strips {
  set bands [list 0.0 [expr {$name eq "east" ? $r2_north : $tall_north}] \
    $r4_south $r4_north $r5_south $die_north]
  foreach {south north} $bands {
    create_blockage -region [list $west $south $east $north] -max_density 0.2
  }
}
puts "tapcell: [expr {[llength $strips] / 3 * 3}] partial blockages beside the macro rows"
