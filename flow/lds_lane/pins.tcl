# Lane partition pins, north and south edges only, on M3 and M5.
#
# Groups 0 and 1 lie north of the strip and groups 2 and 3 south, so each side's
# crossbar pins go on its own edge. The request and return ports come from the die's
# south edge. The request data and bits 11:0 of each lane's return data cross the strip
# on the top's M7 to the north edge, which balances the two edges at about 2,070 pins
# each.
#
# Along each edge, pins are grouped by lane, lanes 0 to 7 west of the centre and 8 to
# 15 east of it, so that lane i sits above or below the bank groups' lane i. Bank b of a
# side goes with lane b, which puts banks 0 to 7 over the west group and 8 to 15 over the
# east one. Clocks, reset, test pins and pass-wide control sit at the centre, where the
# root gates and the top's control registers are. So do every lane's address and the
# mask, valid and op: the multi-pass flag compares all lanes' addresses from the port in
# the accepting cycle, and spread along the edge they would cost the flag a wire across
# the strip. The pins are spread evenly over every second track of M3 and M5 together,
# keeping their order.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_top [$die yMax]
set die_bottom [$die yMin]
set dbu [$block getDbUnitsPerMicron]

# Pins keep 1 um from the corners and every second track free.
set corner_keepout [expr {round(1.0 * $dbu)}]
set pin_layers {M3 M5}
set track_step 2

proc bus_bits {name first count} {
  set bits {}
  for {set k $first} {$k < $first + $count} {incr k} {
    lappend bits "$name\[$k\]"
  }
  return $bits
}

# per-lane pins of one side's crossbar
proc crossbar_lane {side lane} {
  set pins {}
  lappend pins {*}[bus_bits xbar_req_${side}_row [expr {9 * $lane}] 9]
  lappend pins {*}[bus_bits xbar_req_${side}_data [expr {32 * $lane}] 32]
  lappend pins {*}[bus_bits xbar_req_${side}_ret_bank [expr {3 * $lane}] 3]
  lappend pins "xbar_req_${side}_ret_en\[$lane\]" "xbar_req_${side}_ret_en\[[expr {16 + $lane}]\]"
  lappend pins {*}[bus_bits xbar_req_${side}_bank_lane [expr {4 * $lane}] 4]
  lappend pins "xbar_req_${side}_bank_en\[$lane\]" "xbar_req_${side}_bank_we\[$lane\]" \
    "xbar_req_${side}_stage_we\[$lane\]"
  lappend pins {*}[bus_bits xbar_ret_${side}_data [expr {32 * $lane}] 32]
  return $pins
}

proc crossbar_centre {side} {
  return [list xbar_req_${side}_group_en\[0\] xbar_req_${side}_group_en\[1\] \
    xbar_req_${side}_first xbar_req_${side}_ret_stage]
}

# north edge
set north {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    lappend north {*}[crossbar_centre g01]
  }
  lappend north {*}[crossbar_lane g01 $lane]
  lappend north {*}[bus_bits req_data [expr {32 * $lane}] 32]
  lappend north {*}[bus_bits ret_data [expr {32 * $lane}] 12]
}

# south edge
set south_centre [crossbar_centre g23]
lappend south_centre {*}[bus_bits scan_in 0 16] {*}[bus_bits scan_out 0 16]
lappend south_centre {*}[bus_bits req_addr 0 128] {*}[bus_bits req_mask 0 8]
lappend south_centre req_valid req_ready {*}[bus_bits req_op 0 2] req_beat
lappend south_centre {*}[bus_bits req_tag 0 8] {*}[bus_bits req_offset 0 16]
lappend south_centre rst_n scan_en clk clk_stage test_mode stage_busy replay_pass
lappend south_centre ret_valid ret_beat {*}[bus_bits ret_tag 0 8]
lappend south_centre {*}[bus_bits req_mask 8 8] {*}[bus_bits req_addr 128 128]
lappend south_centre {*}[bus_bits scan_in 16 16] {*}[bus_bits scan_out 16 16]

set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    lappend south {*}$south_centre
  }
  lappend south {*}[crossbar_lane g23 $lane]
  lappend south {*}[bus_bits ret_data [expr {32 * $lane + 12}] 20]
  lappend south "ret_mask\[$lane\]"
}

# every pin once
set listed [lsort [concat $north $south]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set ports [lsort $ports]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 701 "Lane pin list names a pin twice."
}
if {$listed ne $ports} {
  set missing {}
  foreach port $ports {
    if {$port ni $listed} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $listed {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  utl::error FLW 702 "Lane pin list and ports differ: missing [lrange $missing 0 9], extra [lrange $extra 0 9]."
}

# slots on every second track of both layers, west to east
set slots {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set x_tracks [$grid getGridX]
  for {set k 0} {$k < [llength $x_tracks]} {incr k $track_step} {
    set x [lindex $x_tracks $k]
    if {$x >= $die_left + $corner_keepout && $x <= $die_right - $corner_keepout} {
      lappend slots [list $x $layer_name]
    }
  }
}
set slots [lsort -integer -index 0 $slots]

# Pin stubs are the layer's minimum width and 0.192 um long, centred half that inside
# the edge.
set pin_length 0.192

proc pin_size {layer_name length} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  return [list $width $length]
}

proc place_edge {pins slots y length} {
  set count [llength $pins]
  set slot_count [llength $slots]
  if {$count > $slot_count} {
    utl::error FLW 703 "$count pins do not fit in $slot_count slots."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    set slot [lindex $slots [expr {int(($k + 0.5) * $slot_count / $count)}]]
    lassign $slot x layer_name
    place_pin -pin_name [lindex $pins $k] -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] $y] -pin_size [pin_size $layer_name $length]
  }
  utl::info FLW 704 "[llength $pins] pins in [llength $slots] slots at y $y."
}

place_edge $north $slots [expr {double($die_top) / $dbu - $pin_length / 2}] $pin_length
place_edge $south $slots [expr {double($die_bottom) / $dbu + $pin_length / 2}] $pin_length
