# Block abstract

set database $::env(HANDOFF_ODB)
set lef $::env(HANDOFF_LEF)

puts "handoff_abstract: reading $database"
read_db $database

# Write the abstract
# Every layer that the block uses is blocked over its whole area, so the
# chip can route over it only on TopMetal2.
puts "handoff_abstract: writing $lef"
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff_abstract: done"
