# Routing of the repaired database, in a process of its own
# flow/eco.tcl writes the repaired database with the wires of the changed
# nets removed and their guides updated by the incremental global route, and
# takes this process's database as the stage's result. This process routes
# the nets without wires around the kept ones, repairs the antennas that the
# new wires break, joins the supply pins and places the fillers, as the
# routing and fill stages do.

set tag $::env(ECO_TAG)
read_db $::env(ECO_GUIDES_DB)
source flow/route_layers.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_${tag}_drc.rpt -verbose 1

# Repair the antennas that the new wires break
set round 0
while {$round < 5 && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_${tag}_drc.rpt -verbose 1
  incr round
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_${tag}_antennas.log]
puts "eco_route: $round antenna rounds, $antennas nets with antenna violations left"
global_connect

# Fill the rows, as the fill stage does after routing
filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(ECO_ROUTED_DB)
puts "eco_route: wrote $::env(ECO_ROUTED_DB)"
