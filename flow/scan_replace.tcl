# Scan flops

# Hold the TAP flops out of the swap
# The tck domain stays off the scan chains.
set tap_flops [all_registers -clock tck -cells]
set_dont_touch $tap_flops
puts "scan: [llength $tap_flops] tck-domain flops stay plain"

# Swap the core flops for scan flops
# This must run before the power grid exists, since scan_replace stops with
# an error on IHP once the grid is built.
scan_replace
unset_dont_touch $tap_flops

# Count the flops
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "scan: $count $master"
}
