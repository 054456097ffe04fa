# Timing ECO on the routed database
#
# Cells on failing setup paths move to a faster threshold voltage. The flavours share one
# footprint and pin layout, so no cell moves and no wire changes. Hold repair padded these
# paths on estimated wires, and the routed wires are longer, so a delay cell may also go
# faster where the fast corner's hold slack still covers it. Each swap is kept only if the
# cell's setup slack improves and its hold slack stays above the margin. Then cells on
# paths under the hold margin move to a slower threshold voltage where setup allows.
#
# The extraction drops the router's patches, so this session never writes the database.
# It lists the swaps in 5_4_route_eco_swaps.tcl, and route_eco_apply.tcl makes them on a
# fresh copy.
#
# The constraints are read once the routed wires are extracted. Their port delays count
# from a register at the mean clock arrival, which sign-off's helper picks when the
# constraints are read: read on bare wires, as in the flow's own loading, it took a
# register whose arrival at the slow corner was 25 ps earlier than the one that sign-off
# picks, and on the lane's eleventh pass this stage read +8.5 ps of setup where sign-off
# read -16.3 ps on the same wires. The stage's stored constraints are not loaded, so that
# no port delay of the clock-tree stage's reading stays beside the new one.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/5_route.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]

# A cell held from repair by a do-not-touch mark refuses a new master, and a flavour
# keeps the footprint and the pins, so the mark is lifted for the swap alone.
proc swap_flavour {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

proc eco_parasitics {} {
  set spef $::env(RESULTS_DIR)/route_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc eco_figures {stage} {
  puts "Route ECO, $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc eco_slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Cells on setup paths under the target, worst path first, each with the pins whose slack
# judges its swap: a cell on the data path by its output, and the capturing register,
# whose setup time falls with a faster flavour, by its data pin and its output, since its
# own launches get earlier too. A clock gate's setup time falls too, and it is judged by
# its enable alone: its output is the clock of its registers, whose hold the hold swaps
# below look after.
#
# Up to ten paths an endpoint: the lane's multi-pass flag ends some 32 near-equal
# comparisons of the request's address bits, and with one path an endpoint each round saw
# only the worst of them, so that after the routed ECO of the twelfth pass the flag still
# missed by 12.2 ps through an RVT XOR2 that no round had reached.
proc eco_candidates {target} {
  set names {}
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 10 -slack_max $target -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $names} {
        lappend names $name
        lappend candidates [list $name [get_full_name $pin] [get_full_name $pin]]
      }
    }
    set endpoint [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$name ni $names && $output ne ""} {
      lappend names $name
      if {[string match ICG* [get_property $cell ref_name]]} {
        set output $endpoint
      }
      lappend candidates [list $name [get_full_name $endpoint] [get_full_name $output]]
    }
  }
  return $candidates
}

# Wires first, then the constraints, then the wires again, since a load that the
# constraints set is timed wrongly until the parasitics are read once more
eco_parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
eco_parasitics
eco_figures "before"

# SLVT stays below the specification's 28% of cells, with a margin for the other stages.
set slvt_limit [expr {int(0.26 * [llength [$block getInsts]])}]
set slvt [eco_slvt_count $block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# The flow's extraction read the bank group's worst setup within 0.1 ps of sign-off's, and
# the target leaves room for sign-off's RC corners.
set setup_target 10
set faster {R L L SL}
set swaps 0
set swap_list {}

# Hardened blocks' clock pins trimmed on the routed wires (flow/common/clock_trim.tcl).
# A flavour swap changes no wire, and the extracted parasitics stay with the nets: on the
# top's routed database a balance buffer's swap moved its pin from 452.83 to 439.58 ps,
# and a fresh reading of the parasitics left it there. The trim therefore times its steps
# without extracting again.
if {[env_var_exists_and_non_empty CLOCK_TRIM_TOLERANCE]} {
  source $::env(PROJECT_DIR)/flow/common/clock_trim.tcl
  foreach swap [clock_trim {}] {
    lappend swap_list $swap
  }
  set slvt [eco_slvt_count $block]
}

# Port skew of registers clocked late on purpose
#
# A level may delay the clock of a few port registers for setup (ECO_SKEW_REGISTERS,
# through buffers named by ECO_SKEW_BUFFERS), and sign-off holds each port register's
# arrival, the midpoint of early and late at the slow corner, to within 50 ps of the
# mean. The buffers' delay is fixed before routing on estimated wires, and the routed
# wires put such a register a few ps over the limit. Here, on the routed wires, each such
# register over the mean by more than ECO_SKEW_LIMIT ps has its buffers' flavours set to
# the combination that leaves it latest within the limit, since its setup gains all that
# it keeps of the delay. Each buffer's steps (to R, L and SL; the one that drives the
# register never slower than it stands, so that its clock edge stays as sharp) are
# measured one at a time, the combinations are ranked by their summed steps, and the
# first whose measured arrival lies within the limit is kept. A step of one buffer moves
# the register 2.7 to 4.5 ps, so taking the nearest buffers to SL one after another
# could leave it over 2 ps short of the limit. A flavour swap keeps the extracted
# parasitics (see the clock trim above), so the steps are timed without extracting
# again. The setup swaps below then see the new clock.
source $::env(PROJECT_DIR)/flow/common/clock_arrival.tcl
proc eco_mid {pin} {
  set mid [clock_pin_mid $pin slow]
  if {$mid eq ""} {
    utl::error FLW 798 "Route ECO: no path launched from [get_full_name $pin]."
  }
  return $mid
}
proc eco_func_mean {} {
  set tests [get_ports -quiet {scan_en test_mode}]
  if {[llength $tests] > 0} {
    set_case_analysis 0 $tests
  }
  set mean [mean_clock_arrival clk slow]
  if {[llength $tests] > 0} {
    unset_case_analysis $tests
  }
  return $mean
}
if {[env_var_exists_and_non_empty ECO_SKEW_REGISTERS]} {
  set skew_limit $::env(ECO_SKEW_LIMIT)
  foreach name $::env(ECO_SKEW_REGISTERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 795 "Route ECO: no register $name."
    }
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match $::env(ECO_SKEW_BUFFERS) [[$driver getInst] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      utl::error FLW 796 "Route ECO: no buffer $::env(ECO_SKEW_BUFFERS) on the clock of $name."
    }
    set mean [eco_func_mean]
    set mid [eco_mid [get_pins $name/CLK]]
    puts [format "Route ECO: %s at %.1f ps, %.1f ps from the mean of %.1f ps" $name $mid [expr {$mid - $mean}] $mean]
    if {$mid <= $mean + $skew_limit} {
      continue
    }
    # Each buffer's options: {master step}, its current master first at 0
    set options {}
    set first 1
    foreach buffer $chain {
      set master [$buffer getMaster]
      set list [list [list $master 0.0]]
      if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
        set floor [expr {$first ? [lsearch -exact {R L SL} $vt] : 0}]
        foreach flavour [lrange {R L SL} $floor end] {
          set other [$db findMaster ${stem}$flavour]
          if {$flavour eq $vt || $other eq "NULL"} {
            continue
          }
          swap_flavour $buffer $other
          set step [expr {[eco_mid [get_pins $name/CLK]] - [eco_func_mean] - ($mid - $mean)}]
          swap_flavour $buffer $master
          lappend list [list $other $step]
        }
      }
      lappend options $list
      set first 0
    }
    # Every combination, latest first
    set combinations [list [list 0.0 0 {}]]
    foreach list $options {
      set grown {}
      foreach combination $combinations {
        lassign $combination sum changes masters
        set k 0
        foreach option $list {
          lassign $option master step
          lappend grown [list [expr {$sum + $step}] [expr {$changes + ($k > 0)}] [concat $masters [list $master]]]
          incr k
        }
      }
      set combinations $grown
    }
    set combinations [lsort -real -decreasing -index 0 [lsort -integer -index 1 $combinations]]
    set kept 0
    foreach combination $combinations {
      lassign $combination sum changes masters
      if {$mid - $mean + $sum > $skew_limit} {
        continue
      }
      foreach buffer $chain master $masters {
        if {[$buffer getMaster] ne $master} {
          swap_flavour $buffer $master
        }
      }
      set new_mean [eco_func_mean]
      set new_mid [eco_mid [get_pins $name/CLK]]
      if {$new_mid - $new_mean <= $skew_limit} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      puts [format "Route ECO: %s has no flavours of its buffers within %.1f ps of the mean" $name $skew_limit]
      continue
    }
    foreach buffer $chain {
      set start [lindex [lindex $options [lsearch -exact $chain $buffer]] 0 0]
      set master [$buffer getMaster]
      if {$master ne $start} {
        lappend swap_list [list [$buffer getName] [$master getName]]
        if {[string match *_SL [$master getName]]} {
          incr slvt
        }
        if {[string match *_SL [$start getName]]} {
          incr slvt -1
        }
        puts [format "Route ECO: %s %s to %s" [$buffer getName] [$start getName] [$master getName]]
      }
    }
    puts [format "Route ECO: %s now %.1f ps from the mean" $name [expr {$new_mid - $new_mean}]]
  }
}

# Port registers clocked early
#
# With ECO_EARLY_LIMIT set, each port register (an endpoint of a path from an input, or a
# startpoint of one to an output) that stands more than that many ps before the mean at
# the slow corner has its leaf buffer moved one flavour slower, once. On the bank group's
# eleventh pass five registers of bank_lane_q stood up to 50.9 ps before the mean at SS,
# against sign-off's 50 ps.
proc eco_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
# Registers reached from the data inputs (the test pins aside, which func holds) through
# logic, and registers that reach an output through logic
proc eco_port_registers {block} {
  set registers {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
        || [string match {scan_*} [$bterm getName]] || [$bterm getName] eq "test_mode"} {
      continue
    }
    lappend nets $net
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[eco_is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && ![string match {scan_*} [$bterm getName]]} {
      lappend nets $net
    }
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set driver [[lindex $nets $i] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[eco_is_register $inst]} {
      dict set registers [$inst getName] 1
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}
if {[env_var_exists_and_non_empty ECO_EARLY_LIMIT]} {
  set early_limit $::env(ECO_EARLY_LIMIT)
  set mean [eco_func_mean]
  set slower_leaf {SL L L R}
  set leaves {}
  set early 0
  set port_registers [eco_port_registers $block]
  foreach name $port_registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    # The midpoint is below the late arrival by half the early-late spread (about 25 ps
    # at 300 ps), so a register late by the screen's margin cannot be early.
    if {[get_property $clock_pin arrival_max_rise] > $mean - $early_limit + 60} {
      continue
    }
    set mid [clock_pin_mid $clock_pin slow]
    if {$mid eq "" || $mid >= $mean - $early_limit} {
      continue
    }
    incr early
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match BUF* [[$leaf getMaster] getName]]} {
      dict set leaves [$leaf getName] [list $leaf $name $mid]
    }
  }
  puts [format "Route ECO: %d of %d port registers more than %.1f ps before the mean of %.1f ps, on %d leaf buffers" \
    $early [llength $port_registers] $early_limit $mean [dict size $leaves]]
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf name mid
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$leaf getMaster] getName] -> stem vt]} {
      continue
    }
    set new_master [$db findMaster $stem[dict get $slower_leaf $vt]]
    swap_flavour $leaf $new_master
    lappend swap_list [list $leaf_name [$new_master getName]]
    puts [format "Route ECO: leaf %s %s to %s, for %s at %.1f ps" $leaf_name $vt \
      [dict get $slower_leaf $vt] $name [expr {$mid - $mean}]]
  }
  if {[dict size $leaves] > 0} {
    eco_parasitics
    set mean [eco_func_mean]
    dict for {leaf_name entry} $leaves {
      lassign $entry leaf name mid
      puts [format "Route ECO: %s now %.1f ps from the mean" $name \
        [expr {[eco_mid [get_pins $name/CLK]] - $mean}]]
    }
  }
}

for {set round 0} {$round < 20} {incr round} {
  set taken 0
  foreach candidate [eco_candidates $setup_target] {
    lassign $candidate name setup_pin_name hold_pin_name
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
      continue
    }
    set new_vt [dict get $faster $vt]
    if {$new_vt eq "SL" && $slvt >= $slvt_limit} {
      continue
    }
    set new_master [$db findMaster $stem$new_vt]
    if {$new_master eq "NULL"} {
      continue
    }
    set setup_pin [get_pins $setup_pin_name]
    set hold_pins [lsort -unique [list $setup_pin_name $hold_pin_name]]
    set setup_before [get_property $setup_pin slack_max]
    set hold_before {}
    foreach pin_name $hold_pins {
      lappend hold_before [get_property [get_pins $pin_name] slack_min]
    }
    if {$setup_before >= $setup_target} {
      continue
    }

    swap_flavour $inst $new_master
    set setup_after [get_property $setup_pin slack_max]
    set hold_after {}
    set hold_worse 0
    foreach pin_name $hold_pins before $hold_before {
      set after [get_property [get_pins $pin_name] slack_min]
      lappend hold_after $after
      if {$after < min($before, $hold_margin)} {
        set hold_worse 1
      }
    }
    set hold_before [tcl::mathfunc::min {*}$hold_before]
    set hold_after [tcl::mathfunc::min {*}$hold_after]
    if {$setup_after <= $setup_before || $hold_worse} {
      swap_flavour $inst $master
      continue
    }
    if {$new_vt eq "SL"} {
      incr slvt
    }
    lappend swap_list [list [$inst getName] [$new_master getName]]
    incr swaps
    incr taken
    puts [format "Route ECO: %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name [$master getName] $new_vt $setup_before $setup_after $hold_before $hold_after]
  }
  if {$taken == 0} {
    break
  }
}
puts "Route ECO: $swaps threshold-voltage swaps for setup, $slvt SLVT cells (limit $slvt_limit)"

# Slew over the limit on the routed wires
#
# The repair before routing saw estimated wires. Each pin that the timer reports over its
# slew limit has its net's driver moved to a faster flavour, whose stronger output sharpens
# the edge, where the driver's own hold slack allows it. A pin of the report is an input
# (its net's driver is judged) or an output (its own cell).
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_slew_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

set slew_before [eco_slew_violators]
set slew_swaps 0
foreach pin_name $slew_before {
  set output [eco_slew_driver $pin_name]
  if {$output eq ""} {
    puts "Route ECO: slew at $pin_name, no cell drives it"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    puts "Route ECO: slew at $pin_name, driver [$inst getName] ([$master getName]) has no faster flavour"
    continue
  }
  set new_vt [dict get $faster $vt]
  set new_master [$db findMaster $stem$new_vt]
  if {$new_master eq "NULL" || ($new_vt eq "SL" && $slvt >= $slvt_limit)} {
    continue
  }
  set hold_before [get_property $output slack_min]
  swap_flavour $inst $new_master
  set hold_after [get_property $output slack_min]
  if {$hold_after < min($hold_before, $hold_margin)} {
    swap_flavour $inst $master
    puts "Route ECO: slew at $pin_name, [$inst getName] kept, hold [format %.1f $hold_after] ps"
    continue
  }
  if {$new_vt eq "SL"} {
    incr slvt
  }
  lappend swap_list [list [$inst getName] [$new_master getName]]
  incr swaps
  incr slew_swaps
  puts "Route ECO: slew at $pin_name, [$inst getName] [$master getName] to $new_vt"
}
set slew_after [eco_slew_violators]
puts "Route ECO: $slew_swaps swaps for slew; [llength $slew_before] pins over the limit before, [llength $slew_after] after (the swapped nets read estimated wires until the extraction below)"
puts "Route ECO: $swaps threshold-voltage swaps in all, $slvt SLVT cells (limit $slvt_limit)"

# Hold misses on the routed wires
#
# Hold repair before routing padded paths on estimated wires, and the routed wires, or
# the swaps above, can leave a path under the margin at the fast corner. Each data-path
# cell of such a path, the launching register included, may move to a slower flavour
# (SLVT to LVT, LVT to RVT), with the same footprint and pins. A swap is kept only if
# the endpoint's hold slack improves and the cell's worst setup slack at the slow corner
# stays 30 ps above the setup target: a swapped cell's nets read estimated wires until
# the next extraction, and the 30 ps cover that. The extraction first gives every
# judgement routed wires.
eco_parasitics
set slower {SL L L R}
set hold_target $hold_margin
set setup_floor [expr {$setup_target + 30}]
set hold_swaps 0

proc eco_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths are read by name before any swap: a swap updates the timing and leaves the paths
# found before it stale.
proc eco_hold_candidates {target} {
  set work {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend work [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  return $work
}

for {set round 0} {$round < 6} {incr round} {
  set taken 0
  foreach item [eco_hold_candidates $hold_target] {
    lassign $item endpoint_name cell_names
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $cell_names {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [string match ICG* [$master getName]] ||
          ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
        continue
      }
      set new_master [$db findMaster $stem[dict get $slower $vt]]
      if {$new_master eq "NULL"} {
        continue
      }
      set hold_before [get_property $endpoint slack_min]
      if {$hold_before >= $hold_target} {
        break
      }
      swap_flavour $inst $new_master
      set hold_after [get_property $endpoint slack_min]
      set setup_after [eco_setup_slack $cell]
      if {$hold_after <= $hold_before || $setup_after < $setup_floor} {
        swap_flavour $inst $master
        continue
      }
      if {$vt eq "SL"} {
        incr slvt -1
      }
      lappend swap_list [list [$inst getName] [$new_master getName]]
      incr swaps
      incr hold_swaps
      incr taken
      puts [format "Route ECO: %s %s to %s for hold at %s, hold %.1f to %.1f ps, setup %.1f ps" \
        [$inst getName] [$master getName] [dict get $slower $vt] $endpoint_name \
        $hold_before $hold_after $setup_after]
    }
  }
  if {$taken == 0} {
    break
  }
}
puts "Route ECO: $hold_swaps swaps to slower flavours for hold (target $hold_target ps, setup kept above $setup_floor ps)"

# A swapped cell's nets lose their annotation, so the figures come from a new extraction.
eco_parasitics
eco_figures "after"
puts "Route ECO: [llength [eco_slew_violators]] pins over the slew limit after the extraction"
set stream [open $::env(RESULTS_DIR)/5_4_route_eco_swaps.tcl w]
puts $stream $swap_list
close $stream
