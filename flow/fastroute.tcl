# Global routing layers

# Give the global router one layer above the signal layers
# The global router blocks its own top routing layer over every macro, so
# with Metal5 on top no wire could cross the grid columns. TopMetal1 is
# therefore the router's top layer, with no capacity, and Metal5 keeps its
# tracks over the macros. Detailed routing stops at Metal5
# (flow/route_layers.tcl), and the floorplan check fails on any signal
# above it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Derate the crowded lower layers
# Metal2 carries most pin access and Metal3 the channel traffic, so they are
# derated more than the layers above them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
