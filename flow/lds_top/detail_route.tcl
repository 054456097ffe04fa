# Detailed routing layers
#
# M8 is in the global router's range only so that M7 over the partitions keeps its
# tracks (fastroute.tcl), with no capacity. Detailed routing stops at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(DETAILED_ROUTE_TOP_LAYER)
puts "Detailed routing: signal layers $::env(MIN_ROUTING_LAYER) to $::env(DETAILED_ROUTE_TOP_LAYER)"
