# Detailed routing layers

# Stop the router at Metal5
# Global routing had TopMetal1 on top with no capacity (flow/fastroute.tcl),
# and signals stay on Metal1 to Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
