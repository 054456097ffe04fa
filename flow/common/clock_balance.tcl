# Balance of the clock tree's branches
#
# The tree builder puts each clock gate on a tree of its own, with the gate as a sink of
# the tree above, and balances the two only roughly: on the lane partition the
# registers on the free clock came about 50 ps before those behind the register-level
# gates. A branch is the set of registers under one gate, or on the free clock of one
# port. The early branches get buffers at their root, one at a time, until the mean
# latency of each is within about half a buffer's delay of the latest branch's at the
# start.
set balance_cell BUFx2_ASAP7_75t_L
set balance_tolerance 12.0
set balance_rounds 12

# A level may aim some branches later than the latest by a set skew (ps), given as pairs
# of branch and skew in BALANCE_BRANCH_SKEW, for example "block u_lane/clk" 25. A named
# branch that is not found stops the run.
set balance_skew [dict create]
if {[info exists ::env(BALANCE_BRANCH_SKEW)]} {
  set balance_skew $::env(BALANCE_BRANCH_SKEW)
}

# What a branch is aimed at. With BALANCE_AIM unset or "latest", every branch is aimed at
# the latest branch of its clock as it stood before the first round. With "own_mean", the
# aims are taken again in every round: the level's own branches at its latest own branch,
# and each hardened block's clock pin at the mean latency of the level's own registers,
# each plus its set skew. A buffer then goes only where it delays its branch alone. On the
# top's thirteenth pass the free clock's root was the first buffer off the clk port, which
# every branch shares: its buffer of round 0 delayed all of them by 19 ps, while the aims
# stayed at their values before it, and the lane's clock pins, aimed 30 ps after the
# latest branch, ended 2.4 ps after it.
set balance_aim latest
if {[info exists ::env(BALANCE_AIM)] && $::env(BALANCE_AIM) ne ""} {
  set balance_aim $::env(BALANCE_AIM)
}
if {$balance_aim ni {latest own_mean}} {
  utl::error FLW 767 "Clock balance: BALANCE_AIM is '$balance_aim', not latest or own_mean."
}

proc clock_branches {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }

    # up the tree to the first gate output or port, keeping the last buffer's input
    set root_load $iterm
    while 1 {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set key "port [[lindex [$net getBTerms] 0] getName]"
        break
      }
      set driver [$net getFirstOutput]
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set key "gate [[$driver getInst] getName]"
        break
      }
      set root_load [[$driver getInst] findITerm A]
      set iterm $root_load
    }
    dict lappend branches $key [list $pin $root_load 0.0]
  }
  return [block_branches $branches]
}

source $::env(PROJECT_DIR)/flow/common/block_insertion.tcl

proc block_branches {branches} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    dict for {pin_name insertion} [block_insertions [$master getName]] {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set branches "block [$inst getName]/$pin_name" \
        [list [list [get_pins [$inst getName]/$pin_name] $iterm $insertion]]
    }
  }
  return $branches
}

proc branch_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [get_property [lindex $member 0] arrival_max_rise] + [lindex $member 2]}]
  }
  return [expr {$sum / [llength $members]}]
}

# The branch's root pin: the gate's clock pin, the block's clock pin, or the first buffer
# off the port
proc branch_root {key members} {
  lassign $key kind name
  if {$kind eq "gate"} {
    return [[[ord::get_db_block] findInst $name] findITerm CLK]
  }
  return [lindex $members 0 1]
}

# Registers under a tree cell's input, and the number of other sinks there (clock gates,
# hardened blocks, pins of other kinds). A tree cell is a buffer or an inverter: one
# signal input A and one signal output Y.
proc is_tree_cell {inst} {
  set inputs {}
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  return [expr {$inputs eq "A" && $outputs eq "Y"}]
}

proc clock_cone {iterm} {
  if {![is_tree_cell [$iterm getInst]]} {
    return [list {} 1]
  }
  # A tree cell with nothing on its output is one of the tree builder's dummy loads.
  set out [[$iterm getInst] findITerm Y]
  if {[$out getNet] eq "NULL"} {
    return [list {} 0]
  }
  set registers {}
  set others 0
  foreach load [[$out getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    set mterm [[$load getMTerm] getName]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      incr others
    } elseif {$mterm eq "A" && [is_tree_cell [$load getInst]]} {
      lassign [clock_cone $load] below below_others
      lappend registers {*}$below
      incr others $below_others
    } elseif {$mterm eq "CLK"} {
      lappend registers $load
    } else {
      incr others
    }
  }
  return [list $registers $others]
}

# The places where a buffer delays the registers under a tree cell's input and nothing
# else: the input itself when its cone holds only registers, and otherwise the same
# search in each tree cell that it drives, with the registers on its own output net
# taken as one group. Such a group gets a cell of the driver's own type, which can drive
# the group's load.
proc exclusive_roots {iterm} {
  if {![is_tree_cell [$iterm getInst]]} {
    return {}
  }
  lassign [clock_cone $iterm] registers others
  if {$others == 0} {
    return [list [list input $iterm]]
  }
  set out_net [[[$iterm getInst] findITerm Y] getNet]
  if {$out_net eq "NULL"} {
    return {}
  }
  set roots {}
  set direct {}
  foreach load [$out_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set mterm [[$load getMTerm] getName]
    if {$mterm eq "A" && [is_tree_cell [$load getInst]]} {
      lappend roots {*}[exclusive_roots $load]
    } elseif {$mterm eq "CLK"} {
      lappend direct $load
    }
  }
  if {[llength $direct] > 0} {
    lappend roots [list group $direct [$iterm getInst]]
  }
  return $roots
}

proc own_mean {branches clock_of clock} {
  set sum 0.0
  set count 0
  dict for {key members} $branches {
    if {[string match "block *" $key] || [dict get $clock_of $key] ne $clock} {
      continue
    }
    foreach member $members {
      set sum [expr {$sum + [get_property [lindex $member 0] arrival_max_rise] + [lindex $member 2]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# A clock gate that feeds a hardened block's second clock pin may take its clock from the
# net of the block's first clock pin, given as pairs of gate and pin in BALANCE_GATE_TAP.
# The two pins then share the tree down to that net, and the balance builds each pin's
# chain from there. Paths inside the block between its two clocks see only the chains'
# difference: on the top's fourteenth pass the stage gate hung on the tree 110 ps (at FF)
# above the lane's clk pin, and its branch, a clock gate and seven buffers against
# three large buffers and six small ones, arrived 8.9 ps before the clk pin at FF while
# the two stood within 3.8 ps at SS. The gate keeps its place; only its clock wire
# changes.
if {[info exists ::env(BALANCE_GATE_TAP)] && $::env(BALANCE_GATE_TAP) ne ""} {
  set block [ord::get_db_block]
  foreach {gate_name pin_name} $::env(BALANCE_GATE_TAP) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 770 "Clock balance: no clock gate $gate_name to tap."
    }
    set pin_inst [$block findInst [file dirname $pin_name]]
    if {$pin_inst eq "NULL" || ![[$pin_inst getMaster] isBlock]} {
      utl::error FLW 771 "Clock balance: no hardened block for the tap pin $pin_name."
    }
    set pin [$pin_inst findITerm [file tail $pin_name]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 772 "Clock balance: the tap pin $pin_name has no net."
    }
    set tap_net [$pin getNet]
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 773 "Clock balance: the net of $pin_name has no driver."
    }
    set gate_clock [$gate findITerm CLK]
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $tap_net
    utl::info FLW 774 "Clock balance: $gate_name clocked from [$tap_net getName], the net of $pin_name, in place of [$old_net getName]."
  }
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set branches [clock_branches]
  set means [dict create]
  dict for {key members} $branches {
    dict set means $key [branch_mean $members]
  }
  if {$round == 0} {
    dict for {key skew} $balance_skew {
      if {![dict exists $means $key]} {
        utl::error FLW 765 "Clock balance: no branch '$key' for a set skew."
      }
      if {$balance_aim eq "own_mean" && [string match "block *" $key]} {
        utl::info FLW 766 [format "Clock branch %s aimed %.1f ps after the mean of the level's own registers." $key $skew]
      } else {
        utl::info FLW 766 [format "Clock branch %s aimed %.1f ps after the latest branch." $key $skew]
      }
    }
    set latest [dict create]
    dict for {key mean} $means {
      set clock [get_name [lindex [get_property [lindex [dict get $branches $key] 0 0] clocks] 0]]
      dict set clock_of $key $clock
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
    dict for {key mean} $means {
      utl::info FLW 760 [format "Clock branch %s: %d registers, mean latency %.1f ps before balance" \
        $key [llength [dict get $branches $key]] $mean]
    }
  }
  if {$balance_aim eq "own_mean"} {
    set latest [dict create]
    set own [dict create]
    dict for {key mean} $means {
      set clock [dict get $clock_of $key]
      if {[string match "block *" $key]} {
        continue
      }
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
    dict for {clock value} $latest {
      dict set own $clock [own_mean $branches $clock_of $clock]
      utl::info FLW 768 [format "Clock balance round %d: %s latest own branch %.1f ps, own registers' mean %.1f ps." \
        $round $clock $value [dict get $own $clock]]
    }
  }
  set moved 0
  dict for {key mean} $means {
    set skew 0.0
    if {[dict exists $balance_skew $key]} {
      set skew [dict get $balance_skew $key]
    }
    set clock [dict get $clock_of $key]
    if {$balance_aim eq "own_mean" && [string match "block *" $key]} {
      if {![dict exists $own $clock]} {
        continue
      }
      set aim [expr {[dict get $own $clock] + $skew}]
    } else {
      set aim [expr {[dict get $latest $clock] + $skew}]
    }
    if {$aim - $mean <= $balance_tolerance} {
      continue
    }

    # With aims taken afresh, a free clock's root that other branches share is never
    # delayed: the buffers go at the places that delay the branch alone.
    if {$balance_aim eq "own_mean" && [lindex $key 0] eq "port"} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set roots [exclusive_roots [lindex [dict get $branches $key] 0 1]]
      foreach root $roots {
        lassign $root kind pins driver
        if {$kind eq "input"} {
          set inst [$pins getInst]
          lassign [$inst getLocation] x y
          insert_buffer -buffer_cell $balance_cell \
            -load_pins [list [sta::find_pin "[$inst getName]/[[$pins getMTerm] getName]"]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_balance${round}_buffer_ -net_name clock_balance${round}_net_
        } else {
          lassign [$driver getLocation] x y
          insert_buffer -buffer_cell [[$driver getMaster] getName] \
            -load_pins [lmap pin $pins { sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_balance${round}_buffer_ -net_name clock_balance${round}_net_
        }
      }
      utl::info FLW 769 [format "Clock balance round %d: %s delayed at %d places of its own." \
        $round $key [llength $roots]]
      incr moved
      continue
    }

    # A block's buffer goes at its clock pin, any other at the root cell.
    set root [branch_root $key [dict get $branches $key]]
    set root_inst [$root getInst]
    set load_pin "[$root_inst getName]/[[$root getMTerm] getName]"
    if {[[$root_inst getMaster] isBlock]} {
      set box [$root getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$root_inst getLocation] x y
    }
    # insert_buffer appends one counter to both names, so the same stem for the buffer and
    # its net gave a net and a cell of one name (clock_balance_01933), which Verilog refuses.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $load_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance${round}_buffer_ -net_name clock_balance${round}_net_
    incr moved
  }
  utl::info FLW 761 [format "Clock balance round %d: %d branches delayed towards %s." \
    $round $moved $latest]
  if {$moved == 0} {
    break
  }
}
dict for {key mean} $means {
  utl::info FLW 762 [format "Clock branch %s: %d registers, mean latency %.1f ps" $key \
    [llength [dict get $branches $key]] $mean]
}
detailed_placement
