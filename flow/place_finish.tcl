# Placement finish

# Repair setup before the clock tree
# Timing-driven placement leaves a few weak gates driving long wires to the
# buffers it inserted. Sizing them here keeps the placed slack within 5% of
# the period. Hold is left to the repair after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

# Connect the supply pins of cells added since the floorplan
# Port buffers, repair buffers and tie cells come without them.
global_connect
