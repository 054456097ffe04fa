# Clock wire estimate
#
# The tree is routed on the upper layers, so its wires are estimated with M5's
# resistance (19 ohm/um) rather than the platform's default of 51 ohm/um.
set_wire_rc -clock -layer M5
