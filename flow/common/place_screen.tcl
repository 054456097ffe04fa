# Density screens for global placement only
#
# Registers that sit beside their pins pack the rows along a pin edge, and the clock
# tree's hold repair then puts its buffers for the inputs among them. A partial blockage
# at PLACE_SCREEN_DENSITY percent over each box of PLACE_SCREEN_BOXES (x0 y0 x1 y1 in um)
# makes global placement spread those registers away from the edge. The screens are
# lifted before detailed placement (place_screen_off.tcl), so that the hold buffers may
# fill the room they left. Each level gives its reasons in its config.mk.
foreach name {PLACE_SCREEN_DENSITY PLACE_SCREEN_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 781 "Screen: $name is not set."
  }
}
foreach box $::env(PLACE_SCREEN_BOXES) {
  create_blockage -region $box -max_density $::env(PLACE_SCREEN_DENSITY)
  puts "Screen: [join $box { }] um at $::env(PLACE_SCREEN_DENSITY)%"
}
