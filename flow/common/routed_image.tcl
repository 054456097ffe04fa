# Boxes of a routed database for layout_image.py: macros, cells and signal wires by layer
if {![info exists ::env(ROUTED_ODB)] || ![file readable $::env(ROUTED_ODB)]} {
  error "Routed image: no routed database in ROUTED_ODB"
}
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind x1 y1 x2 y2 dbu} {
  format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]
}

set die [$block getDieArea]
puts $out [box_line die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu]
}

# Signal and clock wires, vias left out
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    puts $out [box_line "wire_[[$shape getTechLayer] getName]" \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $dbu]
    incr wires
  }
}
close $out
if {$wires == 0} {
  error "Routed image: no routed wires in $::env(ROUTED_ODB)"
}
puts "Routed image: $wires wire shapes"
