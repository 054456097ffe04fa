# Boxes of a placed database for layout_image.py
if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
  error "Layout image: no placed database in PLACED_ODB"
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# One line per macro, cell and pin: kind and corners in um
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box dbu} {
  format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

puts $out [box_line die [$block getDieArea] $dbu]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind register
  } elseif {[regexp {^(BUF|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox] $dbu]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line "pin_[[$box getTechLayer] getName]" $box $dbu]
    }
  }
}
close $out
