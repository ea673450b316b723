# Self-contained SDC of one mode

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_MODE_SDC)

# Read the design at the slow corner
# The port budgets are written against the register nearest the mean clock
# arrival of this corner, as sign-off's setup checks see them.
puts "handoff_sdc: $mode mode"
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design reconstructor
read_spef $::env(HANDOFF_SPEF)

# Flatten the mode's constraints
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $output
puts "handoff_sdc: wrote $output"
