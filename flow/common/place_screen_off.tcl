# The density screens lifted before detailed placement
#
# Detailed placement and its check would treat a partial blockage as a hard one and fail
# on the tap cells under it. Only the screens (a maximum density under 100%) go.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
if {$lifted != [llength $::env(PLACE_SCREEN_BOXES)]} {
  utl::error FLW 782 "Screen: lifted $lifted of [llength $::env(PLACE_SCREEN_BOXES)] screens."
}
puts "Screen: $lifted lifted"
