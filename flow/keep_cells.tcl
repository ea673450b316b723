# IDCODE cells

# Hold the IDCODE tie cells
# Each version and manufacturer bit has a tie-high and a tie-low cell, and
# the one that drives nothing waits for a metal change. Without dont_touch,
# eliminate_dead_logic removes the waiting cells and repair_tie_fanout
# replaces the driving ones with new ties at their loads.
set idcode_cells [get_cells u_tap.u_idcode_fields.u_*]
if {[llength $idcode_cells] != 30} {
  error "keep cells: [llength $idcode_cells] IDCODE tie cells found, 30 expected"
}
set_dont_touch $idcode_cells
puts "keep cells: [llength $idcode_cells] IDCODE tie cells held"
