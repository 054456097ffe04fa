# Layer and wire parasitics for the estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for clock wires, which is more than twice M5's. The tree's
# trunks are routed on M5, so their estimate takes that layer's figures.
set_wire_rc -clock -layer M5
