# SRAM placement above the interface band
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMs by bank
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank([0-9]+)\.u_sram_(lo|hi)\.u_ram$} [$inst getName] -> bank half]} {
    dict set srams $bank $half $inst
  }
}
if {[dict size $srams] != 8} {
  error "Macro placement: found [dict size $srams] banks with SRAMs, expected 8"
}

set master [[dict get $srams 0 lo] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pocket [expr {($core_right - $core_left - 8 * $width) / 4}]
set pair_pitch [expr {2 * $width + $pocket}]
puts [format "Macro placement: SRAM %.3f x %.3f um, pocket %.3f um" $width $height $pocket]

# Rows step down from the core's top edge to the M4 track pitch, so that the SRAMs' pins
# land on tracks and the north row stays inside the core.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [expr {[lindex [$tracks getGridPatternY 0] 2] / double($dbu)}]
set north_y [expr {floor(($core_top - $height) / $track_step + 1e-6) * $track_step}]

# Two M4 track steps between the rows. Abutted, each high SRAM's rd_out[0] pin stood
# 48 nm above the low SRAM's M4 obstruction, and on the eleventh pass every bank kept one
# M4 spacing marker there after 20 passes of detailed routing, at y = 60.312 um.
set row_gap [expr {2 * $track_step}]
set south_y [expr {$north_y - $height - $row_gap}]

# Columns and rows
#
# The SRAM's pins are all on one long edge, so the columns pair up face to face, the west
# one mirrored, around four pockets, and the outer columns sit flush with the core's west
# and east edges. Bank b takes column b, its low SRAM in the south row. Read data leaves
# from the south end of the pin edge, so the low SRAMs' reads are the shortest.
dict for {bank halves} $srams {
  set pair [expr {$bank / 2}]
  set east [expr {$bank % 2}]
  set x [expr {$core_left + $pair * $pair_pitch + $east * ($width + $pocket)}]
  set orientation [expr {$east ? "R0" : "MY"}]
  dict for {half inst} $halves {
    set y [expr {$half eq "lo" ? $south_y : $north_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}
puts [format "Macro placement: rows at %.3f and %.3f um, band %.3f um" \
  $south_y $north_y [expr {$south_y - [$core yMin] / double($dbu)}]]
