# Net names apart from instance names

# Rename every net that shares its name with an instance
# A flat Verilog netlist cannot hold a wire and a cell of one name, so
# sign-off's readers stop on it. The branch nets of the clock trunk were
# named so before flow/clock_tree.tcl gave them the suffix it now adds, and
# this renames them the same way in a routed database, which changes no
# shape.
set design $::env(RENAME_DB)
read_db $design
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]]} {
    set name [$net getName]
    $net rename ${name}_net
    puts "rename_nets: $name to ${name}_net"
    incr renamed
  }
}
puts "rename_nets: $renamed nets renamed"
if {$renamed} {
  write_db $design
}
