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

# A hardened block's clock pin is a branch of its own, whose registers lie the insertion
# delay of the block's slow view beyond the pin (the mean of its min and max clock tree
# paths).
proc block_insertions {master} {
  set views [glob -nocomplain $::env(RESULTS_DIR)/../../*_$master/base/${master}_slow.lib]
  if {[llength $views] != 1} {
    utl::error FLW 763 "Clock balance: no single slow view of $master ($views)."
  }
  set stream [open [lindex $views 0]]
  set text [read $stream]
  close $stream
  set insertions [dict create]
  foreach section [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    set pin_name [lindex [split $section \"] 0]
    set paths [regexp -all -inline \
      {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
      $section]
    if {[llength $paths] == 4} {
      dict set insertions $pin_name [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
    }
  }
  if {[dict size $insertions] == 0} {
    utl::error FLW 764 "Clock balance: no clock tree paths in the view of $master."
  }
  return $insertions
}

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
      utl::info FLW 766 [format "Clock branch %s aimed %.1f ps after the latest branch." $key $skew]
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
  set moved 0
  dict for {key mean} $means {
    set skew 0.0
    if {[dict exists $balance_skew $key]} {
      set skew [dict get $balance_skew $key]
    }
    if {[dict get $latest [dict get $clock_of $key]] + $skew - $mean <= $balance_tolerance} {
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
