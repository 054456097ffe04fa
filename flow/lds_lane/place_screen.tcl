# Density screen over the south band, for global placement only
#
# The request data, address and return registers sit beside their pins on the south
# edge, and global placement packed them there at 81% of the area between x = 140 and
# 209 um and y = 0.5 and 10.5 um, against 33% just north of it. The clock tree's hold
# repair then put its buffers for the request inputs among them and took the band to
# 95% (release build of eb9614c), where detailed routing left its markers on every
# pass. A partial blockage at LANE_SCREEN_DENSITY percent over the band makes global
# placement spread those registers north; it is lifted again before detailed placement
# (place_screen_off.tcl), so that the hold buffers may fill the room it left.
foreach name {LANE_SCREEN_DENSITY LANE_SCREEN_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 781 "Screen: $name is not set."
  }
}
foreach box $::env(LANE_SCREEN_BOXES) {
  create_blockage -region $box -max_density $::env(LANE_SCREEN_DENSITY)
  puts "Screen: [join $box { }] um at $::env(LANE_SCREEN_DENSITY)%"
}
