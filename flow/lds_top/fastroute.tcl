# Global routing layers of the top
#
# The top routes signals on M2 to M7. The global router blocks a layer over a hardened
# block when the layer above it lies outside the routing range, to avoid shelves of a
# single layer, and with M7 as the top layer that left no M7 over the partitions for the
# nets that must cross the lane strip and the south groups. M8 is therefore in the
# router's range with no capacity, so no guide uses it, and detailed routing stops at M7
# (DETAILED_ROUTE_ARGS in config.mk).
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -signal M2-M8
set_routing_layers -clock M4-M8
