# Signal pins on the south edge, which faces the lane partition
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_left [$die xMin]
set edge_width [expr {[$die xMax] - [$die xMin]}]
set lanes 16
set lane_width [expr {$edge_width / double($lanes)}]

proc lane_fields {lane left width fields} {
  set total 0
  foreach {port bits} $fields {
    incr total $bits
  }
  set wanted {}
  set k 0
  foreach {port bits} $fields {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend wanted [list [expr {$left + ($k + 0.5) / $total * $width}] \
        "$port\[[expr {$lane * $bits + $bit}]\]"]
      incr k
    }
  }
  return $wanted
}

# request and return lanes
#
# Lanes run west to east. Lane i's request fields go on M3 and its return data on M5, in
# the same sixteenth of the edge.
set wanted_M3 {}
set wanted_M5 {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$edge_left + $lane * $lane_width}]
  lappend wanted_M3 {*}[lane_fields $lane $left $lane_width \
    {xbar_req_data 32 xbar_req_row 9 xbar_req_ret_bank 3 xbar_req_ret_en 1}]
  lappend wanted_M5 {*}[lane_fields $lane $left $lane_width {xbar_ret_data 32}]
}

# bank controls, below each bank's half of its pocket
set sram_box {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank([0-9]+)\.u_sram_lo\.u_ram$} [$inst getName] -> bank]} {
    dict set sram_box $bank [$inst getBBox]
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  set west [expr {$bank - $bank % 2}]
  set pocket_west [[dict get $sram_box $west] xMax]
  set pocket_east [[dict get $sram_box [expr {$west + 1}]] xMin]
  set x [expr {$pocket_west + (1 + 2 * ($bank % 2)) * ($pocket_east - $pocket_west) / 4}]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend wanted_M3 [list [expr {$x + $bit}] "xbar_req_bank_lane\[[expr {4 * $bank + $bit}]\]"]
  }
  foreach port {xbar_req_bank_en xbar_req_bank_we xbar_req_stage_we} {
    lappend wanted_M5 [list $x "$port\[$bank\]"]
  }
}

# group controls, clock, reset and test
set middle [expr {$edge_left + $edge_width / 2}]
foreach port {xbar_req_valid xbar_req_first xbar_req_ret_stage rst_n clk scan_en test_mode} {
  lappend wanted_M5 [list $middle $port]
}

# one scan chain per eighth of the edge
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$edge_left + ($chain + 0.5) * $edge_width / 8}]
  lappend wanted_M5 [list $x "scan_in\[$chain\]"] [list $x "scan_out\[$chain\]"]
}

# Supply shapes within a pin's length of the edge, widened by spacing and half a pin
#
# Pins go on every second track of M3 and M5 and must miss the grid's shapes at the edge,
# so this runs after the grid is built.
set pin_length 0.2
set straps {M3 {} M5 {}}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $straps $layer_name] && [$box yMin] < [$die yMin] + 2 * $pin_length * $dbu} {
        set layer [$box getTechLayer]
        set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        dict lappend straps $layer_name \
          [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
      }
    }
  }
}

# Placement
#
# Pins keep the order of their wanted positions and spread evenly over the free slots.
foreach layer_name {M3 M5} {
  set layer [$tech findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set free {}
  for {set i 1} {$i < $count - 1} {incr i 2} {
    set x [expr {$origin + $i * $step}]
    set blocked 0
    foreach strap [dict get $straps $layer_name] {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  set pins [lsort -real -index 0 [set wanted_$layer_name]]
  set used [llength $pins]
  if {$used > [llength $free]} {
    error "Pins: $used pins for [llength $free] slots on $layer_name"
  }
  set spread [expr {[llength $free] / double($used)}]
  set k 0
  foreach pin $pins {
    set x [lindex $free [expr {int(($k + 0.5) * $spread)}]]
    place_pin -pin_name [lindex $pin 1] -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] \
      -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_length] \
      -force_to_die_boundary
    incr k
  }
  puts [format "Pins: %d on %s in %d slots at two-track spacing (%.0f%%)" \
    $used $layer_name [llength $free] [expr {100.0 * $used / [llength $free]}]]
}
