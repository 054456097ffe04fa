# Hardened blocks' clock pins trimmed to their aims
#
# Each hardened block's clock pin named in BALANCE_BRANCH_SKEW is brought to its aim, the
# mean latency of the level's own registers plus the set skew, within
# CLOCK_TRIM_TOLERANCE ps, counted as clock_balance.tcl counts it: the pin's late arrival
# plus the insertion delay of the block's slow view. The balance after the tree works on
# placement estimates and in steps of one buffer (about 19 ps), and the routed wires move
# each pin again, so the global-route stage trims on its parasitics after its repair
# (flow/common/grt_repair.tcl), and the routed ECO again on the extracted wires, ahead of
# its own setup and hold swaps.
#
# The trim changes the threshold-voltage flavour (R, L, SL) of the balance buffers
# between the pin and the tree above. Flavours share footprint and pins, so no cell
# moves and no wire changes. One flavour step moves a pin by very different amounts:
# from R to L on a buffer that drives a long wire, about 13 ps at SS; from L to SL, about
# 2 ps. A fixed order of single steps therefore overshoots or stops short, so each round
# measures every step that each buffer of a pin's chain can take, and then takes the
# combination of flavours whose summed steps come nearest the aim:
#   - every buffer of the chain may take any of the three flavours, except the one that
#     drives the pin, which is never made slower than it stood before the trim, so that
#     the pin's edge stays as sharp;
#   - the steps are measured one at a time on the timer: for each pin outside the
#     tolerance its first untried step is taken, the given command times the changed
#     nets on wires again, each pin's latency is read, and the steps are taken back;
#   - the sums assume that steps add, which the next measurement checks: a pin whose
#     error did not shrink returns to its flavours of before the round and is left.
# A pin is left once it is within the tolerance, once no combination comes closer, or
# after four rounds. The procedure returns the changed buffers as pairs of instance and
# master names, each buffer once with its final master, which applied in any order give
# the trimmed flavours.
source $::env(PROJECT_DIR)/flow/common/block_insertion.tcl

proc clock_trim_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

# The mean late arrival of the level's own registers on clk; with both corners loaded
# the property is the slow corner's, as in clock_balance.tcl.
proc clock_trim_own_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 803 "Clock trim: no register on clk to trim against."
  }
  return [expr {$sum / $count}]
}

# Balance buffers from the pin up, the one that drives the pin first
proc clock_trim_chain {pin_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_balance* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Flavours from slowest to fastest
proc clock_trim_rank {vt} {
  return [lsearch -exact {R L SL} $vt]
}

# The pin's latency as the aim counts it
proc clock_trim_latency {pin_name insertion} {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] + $insertion}]
}

# The choice of one option per buffer whose summed delta comes nearest -error; each
# buffer's options are {master delta} pairs, the first its current master at 0. Returns
# {predicted_error changes masters}.
proc clock_trim_best {error options} {
  set best [list $error 0 {}]
  set masters {}
  foreach option_list $options {
    lappend masters [lindex $option_list 0 0]
  }
  clock_trim_search $error $options 0 0.0 0 $masters best
  return $best
}

proc clock_trim_search {error options index sum changes masters best_name} {
  upvar 1 $best_name best
  if {$index == [llength $options]} {
    set predicted [expr {$error + $sum}]
    lassign $best best_error best_changes
    if {abs($predicted) < abs($best_error) - 1e-6
        || (abs(abs($predicted) - abs($best_error)) <= 1e-6 && $changes < $best_changes)} {
      set best [list $predicted $changes $masters]
    }
    return
  }
  set k 0
  foreach option [lindex $options $index] {
    lassign $option master delta
    set chosen [lreplace $masters $index $index $master]
    clock_trim_search $error $options [expr {$index + 1}] [expr {$sum + $delta}] \
      [expr {$changes + ($k > 0)}] $chosen best
    incr k
  }
}

proc clock_trim {refresh} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tolerance $::env(CLOCK_TRIM_TOLERANCE)
  set pins [dict create]
  foreach {key skew} $::env(BALANCE_BRANCH_SKEW) {
    if {[lindex $key 0] ne "block"} {
      continue
    }
    set pin_name [lindex $key 1]
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
      utl::error FLW 801 "Clock trim: no block pin $pin_name."
    }
    set insertions [block_insertions [[$inst getMaster] getName]]
    dict set pins $pin_name [list $skew [dict get $insertions [file tail $pin_name]]]
  }
  if {[dict size $pins] == 0} {
    utl::error FLW 802 "Clock trim: CLOCK_TRIM_TOLERANCE is set and no block pin has a set skew."
  }

  # Each pin's chain: buffers that have all three flavours, with the rank below which
  # each may not go (the driver of the pin: its flavour before the trim).
  set chains [dict create]
  set start_masters [dict create]
  dict for {pin_name aim} $pins {
    set chain {}
    set first 1
    foreach buffer [clock_trim_chain $pin_name] {
      set master_name [[$buffer getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
        set first 0
        continue
      }
      set masters {}
      foreach flavour {R L SL} {
        set master [$db findMaster ${stem}$flavour]
        if {$master eq "NULL"} {
          break
        }
        lappend masters $master
      }
      if {[llength $masters] == 3} {
        set floor [expr {$first ? [clock_trim_rank $vt] : 0}]
        lappend chain [list $buffer [lrange $masters $floor end]]
        dict set start_masters [$buffer getName] [list $buffer [$buffer getMaster]]
      }
      set first 0
    }
    dict set chains $pin_name $chain
  }

  set done [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set own [clock_trim_own_mean]
    set errors [dict create]
    set latencies [dict create]
    dict for {pin_name aim} $pins {
      lassign $aim skew insertion
      set latency [clock_trim_latency $pin_name $insertion]
      dict set latencies $pin_name $latency
      dict set errors $pin_name [expr {$latency - $own - $skew}]
      utl::info FLW 804 [format "Clock trim round %d: %s %.1f ps from the own registers' mean (%.1f ps), aimed at %.1f." \
        $round $pin_name [expr {$latency - $own}] $own $skew]
      if {abs([dict get $errors $pin_name]) <= $tolerance} {
        dict set done $pin_name 1
      }
    }
    set active {}
    dict for {pin_name aim} $pins {
      if {![dict exists $done $pin_name]} {
        lappend active $pin_name
      }
    }
    if {[llength $active] == 0} {
      break
    }

    # Each buffer's possible steps, measured one trial at a time for all active pins
    set trials [dict create]
    set most 0
    foreach pin_name $active {
      set list {}
      foreach entry [dict get $chains $pin_name] {
        lassign $entry buffer masters
        foreach master $masters {
          if {[$master getName] ne [[$buffer getMaster] getName]} {
            lappend list [list $buffer $master]
          }
        }
      }
      dict set trials $pin_name $list
      set most [expr {max($most, [llength $list])}]
    }
    set deltas [dict create]
    for {set t 0} {$t < $most} {incr t} {
      set taken {}
      foreach pin_name $active {
        set trial [lindex [dict get $trials $pin_name] $t]
        if {$trial eq ""} {
          continue
        }
        lassign $trial buffer master
        lappend taken [list $pin_name $buffer [$buffer getMaster] $master]
        clock_trim_swap $buffer $master
      }
      uplevel #0 $refresh
      foreach step $taken {
        lassign $step pin_name buffer old_master master
        lassign [dict get $pins $pin_name] skew insertion
        set delta [expr {[clock_trim_latency $pin_name $insertion] - [dict get $latencies $pin_name]}]
        dict set deltas [$buffer getName] [$master getName] $delta
      }
      foreach step $taken {
        lassign $step pin_name buffer old_master master
        clock_trim_swap $buffer $old_master
      }
    }
    uplevel #0 $refresh

    # The nearest combination for each pin
    set changed [dict create]
    foreach pin_name $active {
      set options {}
      foreach entry [dict get $chains $pin_name] {
        lassign $entry buffer masters
        set current [[$buffer getMaster] getName]
        set list [list [list $current 0.0]]
        foreach master $masters {
          set name [$master getName]
          if {$name ne $current && [dict exists $deltas [$buffer getName] $name]} {
            lappend list [list $name [dict get $deltas [$buffer getName] $name]]
          }
        }
        lappend options $list
      }
      set error [dict get $errors $pin_name]
      lassign [clock_trim_best $error $options] predicted count masters
      if {$count == 0 || abs($predicted) >= abs($error) - 0.1} {
        utl::info FLW 805 [format "Clock trim: %s keeps %.1f ps of error; no flavours of its balance buffers come nearer." \
          $pin_name $error]
        dict set done $pin_name 1
        continue
      }
      set before {}
      set k 0
      foreach entry [dict get $chains $pin_name] {
        set buffer [lindex $entry 0]
        set name [lindex $masters $k]
        lappend before [list $buffer [$buffer getMaster]]
        if {$name ne [[$buffer getMaster] getName]} {
          clock_trim_swap $buffer [$db findMaster $name]
        }
        incr k
      }
      dict set changed $pin_name [list $error $predicted $before]
      utl::info FLW 806 [format "Clock trim round %d: %s takes %d flavour changes, predicted %.1f ps from its aim." \
        $round $pin_name $count $predicted]
    }
    if {[dict size $changed] == 0} {
      break
    }
    uplevel #0 $refresh

    # A pin whose error did not shrink returns to its flavours of before the round.
    set own [clock_trim_own_mean]
    set reverted 0
    dict for {pin_name change} $changed {
      lassign $change error predicted before
      lassign [dict get $pins $pin_name] skew insertion
      set now [expr {[clock_trim_latency $pin_name $insertion] - $own - $skew}]
      if {abs($now) >= abs($error)} {
        foreach entry $before {
          lassign $entry buffer master
          clock_trim_swap $buffer $master
        }
        incr reverted
        dict set done $pin_name 1
        utl::info FLW 807 [format "Clock trim: %s changes taken back (%.1f ps against %.1f before them, %.1f predicted)." \
          $pin_name $now $error $predicted]
      }
    }
    if {$reverted > 0} {
      uplevel #0 $refresh
    }
  }

  # Final errors, and the changed buffers
  set own [clock_trim_own_mean]
  set outside 0
  dict for {pin_name aim} $pins {
    lassign $aim skew insertion
    set error [expr {[clock_trim_latency $pin_name $insertion] - $own - $skew}]
    if {abs($error) > $tolerance} {
      incr outside
    }
    utl::info FLW 808 [format "Clock trim: %s ends %.1f ps from its aim." $pin_name $error]
  }
  utl::info FLW 809 "Clock trim: $outside of [dict size $pins] pins outside the tolerance of $tolerance ps."
  set swaps {}
  dict for {name entry} $start_masters {
    lassign $entry buffer master
    if {[[$buffer getMaster] getName] ne [$master getName]} {
      lappend swaps [list $name [[$buffer getMaster] getName]]
    }
  }
  return $swaps
}
