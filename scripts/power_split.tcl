# Power split of the final layout

# Read the layout at the power corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_SDC)

# Annotate the workload's steady window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power

# Sort every instance into a group
# A group takes an instance in the order macros, clock, registers, logic. An
# instance is clock when one of its outputs carries a clock, which holds the
# tree buffers and the clock gates, and the clock nets' switching power is
# counted with their drivers.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set groups {macros clock registers logic}
foreach group $groups {
  set power($group) 0.0
  set count($group) 0
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    set group macros
  } else {
    set group logic
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set group clock
        break
      }
    }
    if {$group eq "logic" && [dict exists $registers $name]} {
      set group registers
    }
  }
  set power($group) [expr {$power($group) + [lindex [sta::instance_power $inst $scene] 3]}]
  incr count($group)
}

# Report the split against the plan and the sign-off figure
set total 0.0
puts [format "power_split: %-10s %9s %9s %7s" group instances mW share]
foreach group $groups {
  set total [expr {$total + $power($group)}]
}
foreach group $groups {
  puts [format "power_split: %-10s %9d %9.3f %6.1f%%" $group $count($group) [expr {$power($group) * 1e3}] [expr {100.0 * $power($group) / $total}]]
}
set total_mw [expr {$total * 1e3}]
set plan_mw 250.0
puts [format "power_split: total %.3f mW, %.1f%% of the plan's %.0f mW estimate" $total_mw [expr {100.0 * $total_mw / $plan_mw}] $plan_mw]

# Sum the sign-off figure from its instance table
set reference_mw 0.0
set table [open $::env(POWER_REFERENCE)]
gets $table header
if {[lindex [split $header \t] 5] ne "total_w"} {
  puts "POWER SPLIT FAIL: $::env(POWER_REFERENCE) has no total_w column"
  exit 1
}
while {[gets $table line] >= 0} {
  set reference_mw [expr {$reference_mw + 1e3 * [lindex [split $line \t] 5]}]
}
close $table

# Judge the split
# The sign-off figure comes from the same netlist, corner and window with its
# own activity counts, so the two totals must agree within 5%.
set tolerance 0.05
set failed 0
foreach group $groups {
  if {$power($group) <= 0.0} {
    puts "POWER SPLIT FAIL: group $group reads zero"
    set failed 1
  }
}
set difference [expr {($total_mw - $reference_mw) / $reference_mw}]
puts [format "power_split: sign-off figure %.3f mW, difference %+.2f%%, tolerance %.0f%%" $reference_mw [expr {100.0 * $difference}] [expr {100.0 * $tolerance}]]
if {abs($difference) > $tolerance} {
  puts "POWER SPLIT FAIL: total differs from the sign-off figure by more than the tolerance"
  set failed 1
}
if {!$failed} {
  puts "POWER SPLIT PASS"
}
exit $failed
