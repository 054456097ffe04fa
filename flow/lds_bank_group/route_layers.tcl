# Global routing reserve by layer
#
# Only M5 and M6 cross the SRAMs, and over them they carry the request broadcast from
# pocket to pocket with no pin to reach, so they keep 10% for detailed routing instead of
# the stock 25%. With 25% the first route overflowed over the north row of SRAMs, where
# the row registers and the request select gather next to the macros' address pins.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10

# The route ends 8 over capacity in the band, which detailed routing is left to clear.
source $::env(PROJECT_DIR)/flow/common/grt_allow_overflow.tcl
