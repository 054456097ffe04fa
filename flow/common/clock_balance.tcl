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

proc clock_branches {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
    dict lappend branches $key [list $pin $root_load]
  }
  return $branches
}

proc branch_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [get_property [lindex $member 0] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $members]}]
}

# The branch's root pin: the gate's clock pin, or the first buffer off the port
proc branch_root {key members} {
  lassign $key kind name
  if {$kind eq "gate"} {
    return [[[ord::get_db_block] findInst $name] findITerm CLK]
  }
  return [lindex $members 0 1]
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set branches [clock_branches]
  set means [dict create]
  dict for {key members} $branches {
    dict set means $key [branch_mean $members]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {key mean} $means {
      utl::info FLW 760 [format "Clock branch %s: %d registers, mean latency %.1f ps before balance" \
        $key [llength [dict get $branches $key]] $mean]
    }
  }
  set moved 0
  dict for {key mean} $means {
    if {$latest - $mean <= $balance_tolerance} {
      continue
    }
    set root [branch_root $key [dict get $branches $key]]
    set root_inst [$root getInst]
    set load_pin "[$root_inst getName]/[[$root getMTerm] getName]"
    lassign [$root_inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $load_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_${round} -net_name clock_balance_${round}
    incr moved
  }
  utl::info FLW 761 [format "Clock balance round %d: %d branches delayed towards %.1f ps." \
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
