# Halos, keep-outs and rows

source flow/geometry.tcl

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set plan [floorplan::plan_macros]

# Block the halos
# Standard cells keep 20 um from a macro's pin edge and 10 um from its other
# edges.
dict for {wrapper place} $plan {
  lassign [floorplan::macro_box $plan $wrapper 1] x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
    [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
}

# Block the keep-outs between back-to-back macros
# They face each other with no pins, so cells there would have no short way
# out and only add blocked wiring.
foreach {lower upper} {grid_1 grid_2 grid_5 grid_6 event_b_low cal_even cal_odd event_a_high} {
  lassign [floorplan::macro_box $plan $lower 1] x1 - x2
  set y1 [lindex [floorplan::macro_box $plan $lower] 3]
  set y2 [lindex [floorplan::macro_box $plan $upper] 1]
  odb::dbBlockage_create $block [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
    [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
}

# Cut the rows at the macros
# The wider halo on the pin edges is a blockage above, so the rows only need
# the narrow side halo here.
cut_rows -halo_width_x $::floorplan::halo_side -halo_width_y $::floorplan::halo_side

