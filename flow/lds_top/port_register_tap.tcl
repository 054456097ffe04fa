# Port registers of clk tapped to the mean arrival
#
# Sign-off holds the registers on port paths of clk to within 50 ps of the mean arrival
# of the clock's registers at every corner. In func these are the two flops of the core
# reset synchronizer (rst_n, and req_ready through q) and the event counters' register of
# accepted beats (req_valid). They stand in their fences in the gap between groups 2 and
# 3, and the tree builder hangs them on late leaves: on the tenth pass sign-off read q
# and the beat register 62 ps after the mean of 654.7 ps at SS, and the first stage 40 ps
# after it (57 ps on the eighth pass). Hung straight on a net of the ungated tree, as on
# the eleventh pass, they met port skew but took that net's far-end slew (178 ps at TT
# against 60). They therefore take their clock from one buffer of their own, fed from the
# net of the ungated clk tree with a pin within 40 um of them whose arrival, with the
# buffer's, is nearest the mean. The buffer's delay is measured: a first pick assumes
# 20 ps, and the second corrects it by what the first one read.
#
# Arrivals are the midpoint of the early and late arrival at the slow corner, as sign-off
# measures port skew, and the mean is sign-off's own helper's. Both are read with the
# test pins held low as in func; the func constraints themselves are not read, since
# their false paths on the scan ports would stay in the flow's constraints, and on the
# eleventh pass they did: the scan_in paths then got no hold repair and missed by up to
# 45.8 ps in shift. Repair after this step pads any hold path that an earlier clock
# shortens.
set tap_registers {u_sync_core.first_stage$_DFF_PN0_ u_sync_core.q$_DFF_PN0_
  u_event_counters.beat_accepted_q$_SDFF_PN0_}
set tap_reach 40.0
set tap_buffer_cell BUFx4f_ASAP7_75t_L
set tap_buffer_guess 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's helpers, which the constraints source when they are read; the stored
# constraints that this stage loads do not
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc tap_func_mean {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  # func's case analysis, which the flow's own timing must not keep
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $mean
}

source $::env(PROJECT_DIR)/flow/common/clock_arrival.tcl
proc tap_mid {pin} {
  set mid [clock_pin_mid $pin slow]
  if {$mid eq ""} {
    utl::error FLW 785 "Port register tap: no path launched from [get_full_name $pin]."
  }
  return $mid
}

proc tap_arrivals {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [tap_mid [get_pins $name/CLK]]
  }
  return $arrivals
}

# A buffer-driven net of the clk tree with no gate between it and the port
proc ungated_clk_net {net} {
  set hops 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [incr hops] > 64} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set mean [tap_func_mean]
set before [tap_arrivals $tap_registers]

# Candidate nets, each with its pins' places and its latest load's late arrival (the slow
# corner's, the latest over the loaded corners). The second pick below measures the
# buffer's delay against this same figure, so that the difference between late and
# midpoint arrivals is part of what it corrects.
set candidates {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || ![ungated_clk_net $net]} {
    continue
  }
  set points {}
  set latest 0.0
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
    if {[$iterm isInputSignal]} {
      # odb's instance names carry their brackets escaped, as get_pins wants them
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  lappend candidates [list $net $points $latest]
}

# The registers' centre, where the buffer stands
set sum_x 0.0
set sum_y 0.0
set tap_pins {}
foreach name $tap_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 781 "Port register tap: no $name."
  }
  lassign [$inst getLocation] fx fy
  set sum_x [expr {$sum_x + $fx}]
  set sum_y [expr {$sum_y + $fy}]
  lappend tap_pins [$inst findITerm CLK]
}
set cx [expr {round($sum_x / [llength $tap_registers])}]
set cy [expr {round($sum_y / [llength $tap_registers])}]

# The net within reach whose latest load arrives nearest the target
proc tap_pick {candidates cx cy reach_limit dbu target} {
  set best {}
  set best_error inf
  foreach candidate $candidates {
    lassign $candidate net points arrival
    set reach inf
    foreach point $points {
      lassign $point px py
      set reach [expr {min($reach, (abs($px - $cx) + abs($py - $cy)) / double($dbu))}]
    }
    if {$reach > $reach_limit} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best [list $net $reach $arrival]
      set best_error $error
    }
  }
  if {$best eq {}} {
    utl::error FLW 782 "Port register tap: no ungated clk net within $reach_limit um of the registers."
  }
  return $best
}

set master [[ord::get_db] findMaster $tap_buffer_cell]
set buffer [odb::dbInst_create $block $master port_register_tap_buffer]
set tap_net [odb::dbNet_create $block port_register_tap_net]
$tap_net setSigType CLOCK
[$buffer findITerm Y] connect $tap_net
foreach iterm $tap_pins {
  $iterm disconnect
  $iterm connect $tap_net
}
$buffer setLocation $cx $cy
$buffer setPlacementStatus PLACED
add_global_connection -net VDD -inst_pattern port_register_tap_buffer -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern port_register_tap_buffer -pin_pattern {^VSS$} -ground
global_connect

# First pick on the guessed delay, second on the delay that the first one gave
set delay $tap_buffer_guess
foreach round {1 2} {
  lassign [tap_pick $candidates $cx $cy $tap_reach $dbu [expr {$mean - $delay}]] net reach arrival
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set mean [tap_func_mean]
  set arrivals [tap_arrivals $tap_registers]
  set reached [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  utl::info FLW 783 [format "Port register tap, pick %d: %s on %s, %.1f um away, its latest load at %.1f ps; the registers at %.1f ps against the mean of %.1f ps." \
    $round $tap_buffer_cell [$net getName] $reach $arrival $reached $mean]
  set delay [expr {$reached - $arrival}]
}
foreach name $tap_registers old $before new $arrivals {
  utl::info FLW 784 [format "Port register tap: %s from %.1f to %.1f ps against the mean of %.1f ps." \
    $name $old $new $mean]
}
