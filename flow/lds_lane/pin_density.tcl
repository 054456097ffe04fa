# Pin density by edge and layer, against slots at two-track spacing
#
# A slot is every second track of the pin's layer along the edge. The densest 10 um
# window of each edge is given too, since an even spread can hide a local pile-up.

read_db $::env(RESULTS_DIR)/$::env(PIN_DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set window [expr {10 * $dbu}]

# pins by edge and layer
set counts [dict create]
set positions [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    utl::error FLW 711 "Pin [$bterm getName] is not on an edge of the die."
  }
  dict incr counts "$edge $layer"
  dict lappend positions $edge [list $position $layer]
}
if {[llength $unplaced] > 0} {
  utl::error FLW 712 "[llength $unplaced] pins are not placed, among them [lrange $unplaced 0 4]."
}

proc slots {layer_name length} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr {$length / (2 * [$layer getPitch])}]
}

set report [open $::env(PIN_DENSITY_REPORT) w]
puts $report [format "%-6s %-6s %6s %6s %6s" edge layer pins slots used%]
foreach key [lsort [dict keys $counts]] {
  lassign $key edge layer_name
  if {$edge in {north south}} {
    set length [$die dx]
  } else {
    set length [$die dy]
  }
  set count [dict get $counts $key]
  set slot_count [slots $layer_name $length]
  puts $report [format "%-6s %-6s %6d %6d %6.1f" $edge $layer_name $count $slot_count \
    [expr {100.0 * $count / $slot_count}]]
}

# densest window of each edge
puts $report ""
puts $report [format "%-6s %12s %6s %6s %6s" edge window_um pins slots used%]
foreach edge [lsort [dict keys $positions]] {
  set pins [lsort -integer -index 0 [dict get $positions $edge]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set window_slots 0
  foreach layer_name $layers {
    set window_slots [expr {$window_slots + [slots $layer_name $window]}]
  }
  set most 0
  set most_start 0
  set first 0
  for {set k 0} {$k < [llength $pins]} {incr k} {
    set position [lindex $pins $k 0]
    while {[lindex $pins $first 0] <= $position - $window} {
      incr first
    }
    if {$k - $first + 1 > $most} {
      set most [expr {$k - $first + 1}]
      set most_start [lindex $pins $first 0]
    }
  }
  set start_um [expr {double($most_start) / $dbu}]
  puts $report [format "%-6s %5.1f-%-6.1f %6d %6d %6.1f" $edge $start_um [expr {$start_um + 10}] \
    $most $window_slots [expr {100.0 * $most / $window_slots}]]
}
close $report

puts [exec cat $::env(PIN_DENSITY_REPORT)]
