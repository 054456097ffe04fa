# Port registers of clk tapped to the mean arrival
#
# Sign-off holds the registers on port paths of clk to within 50 ps of the mean arrival
# of the clock's registers at every corner. In func these are the two flops of the core
# reset synchronizer (rst_n, and req_ready through q) and the event counters' register of
# accepted beats (req_valid). They stand in their fences in the gap between groups 2 and
# 3, and the tree builder hangs them on late leaves: on the tenth pass sign-off read q
# and the beat register 62 ps after the mean of 654.7 ps at SS, and the first stage 40 ps
# after it (57 ps on the eighth pass). Each therefore takes its clock from the net of the
# ungated clk tree, with a pin within 40 um of it, whose latest load's arrival is nearest
# the mean, less 5 ps for the added wire. The mean comes from sign-off's own helper with the func constraints
# read. Repair after this step pads any hold path that an earlier clock shortens.
set tap_registers {u_sync_core.first_stage$_DFF_PN0_ u_sync_core.q$_DFF_PN0_
  u_event_counters.beat_accepted_q$_SDFF_PN0_}
set tap_reach 40.0
set tap_wire 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tap_func_mean {} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(PROJECT_SDC)
  unset ::env(SIGNOFF_MODE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  # func holds the test pins by case analysis, which the flow's own reading must not keep
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $mean
}

proc tap_arrivals {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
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
set target [expr {$mean - $tap_wire}]
set before [tap_arrivals $tap_registers]

# Candidate nets and their drivers' arrivals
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

foreach name $tap_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 781 "Port register tap: no $name."
  }
  lassign [$inst getLocation] fx fy
  set best ""
  set best_error inf
  foreach candidate $candidates {
    lassign $candidate net points arrival
    set reach inf
    foreach point $points {
      lassign $point px py
      set reach [expr {min($reach, (abs($px - $fx) + abs($py - $fy)) / double($dbu))}]
    }
    if {$reach > $tap_reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_line [format "%s, %.1f um away, its latest load at %.1f ps" [$net getName] $reach $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 782 "Port register tap: no ungated clk net within $tap_reach um of $name."
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 783 "Port register tap: $name on $best_line."
}
set mean [tap_func_mean]
set after [tap_arrivals $tap_registers]
foreach name $tap_registers old $before new $after {
  utl::info FLW 784 [format "Port register tap: %s from %.1f to %.1f ps against the mean of %.1f ps." \
    $name $old $new $mean]
}
