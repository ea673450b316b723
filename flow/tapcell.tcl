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
# macro row keep at most a fifth of their area for cells.
set strips [floorplan::plan_strips]
foreach box $strips {
  create_blockage -region $box -max_density 0.2
}
puts "tapcell: [llength $strips] partial blockages beside the macro rows"
