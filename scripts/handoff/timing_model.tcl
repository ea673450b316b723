# Block timing model at one corner

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)
set library $::env(HANDOFF_LIB)

# Read one corner only
# With a second corner loaded, the fast model takes the slow corner's
# clock-to-output delays, which hides hold misses at the chip.
puts "handoff_model: $corner corner"
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $database
read_spef $spef

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Leave source latency to the chip
set_clock_latency -source 0 [all_clocks]

puts "handoff_model: writing $library"
write_timing_model -library_name reconstructor_$corner -cell_name reconstructor $library
puts "handoff_model: done"
