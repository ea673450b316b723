# Netlist and slow-corner SDF for the BIST simulation

foreach library $::env(BIST_LIBS) {
  read_liberty $library
}
read_db $::env(BIST_ODB)

# Cells without a simulation model
# Fill, tap, decap and antenna diode cells have none, so no netlist holds
# them. Their instances are listed, so that the wire delays into the
# diodes' pins can be told from delays that find no pin.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|tap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set left_out [open $::env(BIST_LEFT_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    puts $left_out [$inst getName]
    incr count
  }
}
close $left_out
puts "bist: $count instances of cells without a model listed in $::env(BIST_LEFT_OUT)"

# Write the netlist when none is given
if {$::env(BIST_WRITE_NETLIST) ne ""} {
  write_verilog -remove_cells $physical $::env(BIST_WRITE_NETLIST)
  puts "bist: wrote $::env(BIST_WRITE_NETLIST)"
}

if {$::env(BIST_SDF) eq ""} {
  exit
}
read_spef $::env(BIST_SPEF)

# Drive the ports as the mode constraints do
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_data[*] res_valid}]

# Write the delays
# Flat instance names such as grid_5.u_macro hold a dot, so the divider is
# the slash, which no name contains.
write_sdf -divider / -digits 4 $::env(BIST_SDF)
puts "bist: wrote $::env(BIST_SDF)"
