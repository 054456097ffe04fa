# Detailed routing layers
#
# M8 is in the global router's range only so that M7 over the partitions keeps its
# tracks (fastroute.tcl), with no capacity. Detailed routing stops at M7.
#
# The global router still leaves a one-gcell guide on M8 above some port pins on M7
# (116 nets in the first pass), which the detailed router refuses outside its range
# (DRT-0155). Those guides go, and the M7 guide below each stays.
set top_signal_layer [[ord::get_db_tech] findLayer $::env(DETAILED_ROUTE_TOP_LAYER)]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
}
puts "Detailed routing: $removed guides above $::env(DETAILED_ROUTE_TOP_LAYER) removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(DETAILED_ROUTE_TOP_LAYER)
puts "Detailed routing: signal layers $::env(MIN_ROUTING_LAYER) to $::env(DETAILED_ROUTE_TOP_LAYER)"
