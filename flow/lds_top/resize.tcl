# Channel fences released
#
# The fences have shaped global placement. Detailed placement would hold every other cell
# out of them, and repair buffers that join no fence would have to leave the channels, so
# they go before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Port buffers released
#
# They were held at their pins through global placement. Repair sizes them for the wire
# beyond, except those below, and detailed placement legalizes them beside their pins.
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# One strong driver on each wire over a south group
#
# A port net reaches the lane strip over a south group, where only M7 is free and no
# buffer can stand. On the fourth pass, repair put repeaters for those wires wherever the
# legalizer could (151 of them in the gap between the groups, from where their nets ran
# back sideways), the repair after the tree took others out again, and sign-off read up
# to 343 ps of slew at the lane's pins, against the 100 ps of its view. So each such wire
# has one strong buffer at its near end, and repair leaves the wire and that buffer
# alone: an input's port buffer drives it, and each output gets a buffer of its own
# below the lane's pin, which the port buffer then loads. An input also gets a buffer
# below the lane's pin, since the lane's request pins load up to 24 fF, and the wire
# with that load at its end gave up to 330 ps of slew even from a BUFx12f (placement
# estimate). Hold delay, where needed, goes between that buffer and the lane's pin,
# or on the lane side of an output's buffer.
proc at_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set lane [$block findInst u_lane]
set lane_box [$lane getBBox]
set band_top [[[$block findInst u_bank_group2] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_buffers 0
set output_buffers 0
set untouched {}
foreach iterm [$lane getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  # A lane input whose port net also feeds the top's own logic (req_valid, which the
  # top's beat counter reads) keeps its port buffer free for repair, which sizes it for
  # both loads; only the buffer below the lane's pin is added and held. On the ninth
  # pass repair left such a net's last wire over the group to the lane's pin, and
  # sign-off read 125.7 ps of slew there against the view's 100 ps.
  set shared 0
  if {[llength $others] == 1} {
    set port_buffer [[lindex $others 0] getInst]
  } else {
    if {![$iterm isInputSignal]} {
      continue
    }
    set port_buffer ""
    foreach other $others {
      if {[$other isOutputSignal]} {
        set port_buffer [$other getInst]
      }
    }
    if {$port_buffer eq ""} {
      continue
    }
    set shared 1
  }
  if {![string match BUF* [[$port_buffer getMaster] getName]]
      || [lindex [$port_buffer getLocation] 1] >= $band_top
      || ![at_port $port_buffer]} {
    continue
  }
  set flavor [lindex [split [[$port_buffer getMaster] getName] _] end]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
  if {$strong eq "NULL"} {
    utl::error FLW 752 "No BUFx12f_ASAP7_75t_$flavor for [$net getName]."
  }

  # The new buffer stands below the lane's pin. For an input it takes the lane's pin
  # and the port buffer drives the wire over the group to it; for an output it takes
  # the port buffer's input and drives that wire itself.
  set input [$iterm isInputSignal]
  if {$input} {
    if {!$shared} {
      $port_buffer swapMaster $strong
    }
    set name lane_in_buffer_$input_buffers
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavor]
    incr input_buffers
  } else {
    set name lane_out_buffer_$output_buffers
    set master $strong
    incr output_buffers
  }
  set buffer [odb::dbInst_create $block $master $name]
  set wire [odb::dbNet_create $block ${name}_net]
  if {$input} {
    $iterm disconnect
    $iterm connect $wire
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    if {$shared} {
      lappend untouched $wire
    } else {
      lappend untouched $port_buffer $net
    }
  } else {
    [lindex $others 0] disconnect
    [lindex $others 0] connect $wire
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    lappend untouched $wire
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
  set y [expr {[$lane_box yMin] - 3 * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend untouched $buffer
}

# A buffer beside each slow lane output
#
# The lane's output drivers reach their pins over the strip's own wire, up to 43 fF that
# its timing view gives as the pin's capacitance, and the top's net then adds its own:
# most of the request broadcast nets leave the strip's north edge and run over it to a
# south register. On the tenth pass sign-off read up to 336.5 ps of slew at SS on 45
# such registers' D pins, and the flow's repair had left the nets as they were (290 ps
# estimated after global routing, where extraction then read about 16% more). Each lane
# output (not a port's, which have their buffers above) whose slew at the pin is
# estimated at more than 200 ps here gets a BUFx4f just outside the strip beside its
# pin, which takes the whole net; the lane's driver then sees only its own wire and the
# buffer. Repair may size the buffer, and hold delay may go on either side of it.
set lane_out_limit 200
estimate_parasitics -placement
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells u_lane] -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $lane_out_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]
      || [lsearch -exact $untouched $net] >= 0} {
    continue
  }
  lappend slow_pins $iterm
}
set slow_outputs 0
set rows_out 2
foreach iterm $slow_pins {
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set name lane_slow_out_buffer_$slow_outputs
  set buffer [odb::dbInst_create $block $master $name]
  set wire [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $net
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
  if {[$pin_box yMin] > ([$lane_box yMin] + [$lane_box yMax]) / 2} {
    set y [expr {[$lane_box yMax] + $rows_out * $row_height}]
  } else {
    set y [expr {[$lane_box yMin] - ($rows_out + 1) * $row_height}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr slow_outputs
}
utl::info FLW 754 "$slow_outputs lane outputs over $lane_out_limit ps buffered beside the strip."

# A buffer beside each slow bank group output
#
# The same holds for the bank groups' outputs: on the eleventh pass sign-off read
# 334.6 ps of slew at SS, against the library's 320 ps, on the one pin of a net that
# group 2's xbar_ret_data[496] drives, an OR of u_return_pipe_g23. Each group output
# estimated over the same limit gets a BUFx4f just outside the group's edge nearest its
# pin, which takes the whole net.
set group_slow_outputs 0
foreach group_name {u_bank_group0 u_bank_group1 u_bank_group2 u_bank_group3} {
  set group [$block findInst $group_name]
  if {$group eq "NULL"} {
    utl::error FLW 755 "No $group_name."
  }
  set group_box [$group getBBox]
  set slow_pins {}
  foreach pin [get_pins -of_objects [get_cells $group_name] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $lane_out_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]
        || [lsearch -exact $untouched $net] >= 0} {
      continue
    }
    lappend slow_pins $iterm
  }
  foreach iterm $slow_pins {
    set net [$iterm getNet]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set name group_slow_out_buffer_$group_slow_outputs
    set buffer [odb::dbInst_create $block $master $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [list [expr {$py - [$group_box yMin]}] bottom] [list [expr {[$group_box yMax] - $py}] top] \
      [list [expr {$px - [$group_box xMin]}] left] [list [expr {[$group_box xMax] - $px}] right]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    set x [expr {$px - [$master getWidth] / 2}]
    set y [expr {$py - $row_height / 2}]
    switch $edge {
      bottom { set y [expr {[$group_box yMin] - ($rows_out + 1) * $row_height}] }
      top { set y [expr {[$group_box yMax] + $rows_out * $row_height}] }
      left { set x [expr {[$group_box xMin] - 4 * [$master getWidth]}] }
      right { set x [expr {[$group_box xMax] + 3 * [$master getWidth]}] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr group_slow_outputs
  }
}
utl::info FLW 756 "$group_slow_outputs bank group outputs over $lane_out_limit ps buffered beside their groups."

# A swapped master and a new instance come without supply connections, and
# global_connect skips what is marked do-not-touch, so the marks come last.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
utl::info FLW 753 "$input_buffers lane inputs and $output_buffers lane outputs buffered below the strip."
