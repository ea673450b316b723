# Placed netlist for scan simulation

read_db $env(SCAN_DB)

# Drop the physical-only cells
# Fill, tap and decap cells have no model in the simulation library.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[regexp {^sg13g2_(fill|decap|tap|antenna)} $name]} {
      lappend physical $name
    }
  }
}
puts "scan: leaving out [llength $physical] physical-only masters"

write_verilog -remove_cells $physical $env(SCAN_NETLIST)
puts "scan: wrote $env(SCAN_NETLIST)"
