# Trial global-routing settings

# Take the non-default rules off the clock nets
# With overflow left, the router sheds these rules a few nets a round and
# starts its iterations again, which never ended within the trial.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Set the signal layers
set top_layer [expr {[info exists ::env(TRIAL_TOP_LAYER)] ? $::env(TRIAL_TOP_LAYER) : "Metal5"}]
set_routing_layers -signal Metal2-$top_layer
puts "trial: signal layers Metal2-$top_layer"

# Derate the layers
# TRIAL_ADJUST lists layer and adjustment pairs, the committed ones by
# default.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(TRIAL_ADJUST)]} {
  set adjustments $::env(TRIAL_ADJUST)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
  puts "trial: $layer adjustment $adjustment"
}

# Thin the macro grid, as a what-if
if {[info exists ::env(TRIAL_THIN_STRAPS)] && $::env(TRIAL_THIN_STRAPS)} {
  source flow/trial_straps.tcl
}
