# Registers on the tree's trunk moved to leaves
#
# The tree builder clocks a register that stands alone, in an SRAM pocket for example,
# straight from a net of an upper level, which also drives the next level's buffers. On
# the bank group's fifth pass row_q[60], in the pocket at x = 37.5 um, hung on such a
# net and came 77.6 ps before the mean of the port registers at SS, and row_q[48] hung on
# another that spans 47 x 39 um and saw 107.5 ps of clock slew at TT. Each register on a
# net that also drives a clock buffer is moved to the nearest net of the same tree (below
# the same gate or port) that drives registers only.
#
# The builder also leaves some leaves far wider than its cluster limit: on the lane's
# eleventh pass one leaf below a request gate spanned x = 69 to 203 um, and its register
# 85 um from the driver saw 114.2 ps of clock slew at TT against 60, and another, 32 um
# from its driver, came 57.7 ps after the mean at SS. A register more than
# leaf_tap_far um from its leaf's driver therefore moves to the leaf of the same tree
# whose driver is nearest, if that one is at least leaf_tap_gain um nearer.
set leaf_tap_far 25.0
set leaf_tap_gain 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_tap_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]}]
}

# Roots: the clock ports' nets and every clock gate's output
set roots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      lappend roots $gclk
    }
  }
}
if {[llength $roots] == 0} {
  utl::error FLW 790 "Leaf taps: no clock root found."
}

set moved 0
set far_moved 0
set farthest 0.0
foreach root $roots {
  # The root's buffer tree, level by level
  set nets [list $root]
  set trunks {}
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          incr buffers
        }
      } elseif {[leaf_tap_is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 0 && [llength $registers] > 0 && $net ne $root} {
      lappend trunks [list $net $registers]
    } elseif {$buffers == 0 && [llength $registers] > 0 && $net ne $root} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend leaves [list $net $x $y $registers]
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }
  # Far registers of each leaf, decided before any moves
  set far_moves {}
  foreach leaf $leaves {
    lassign $leaf own ox oy registers
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] rx ry
      set own_distance [expr {(abs($ox - $rx) + abs($oy - $ry)) / double($dbu)}]
      if {$own_distance <= $leaf_tap_far} {
        continue
      }
      set best ""
      set best_distance inf
      foreach other $leaves {
        lassign $other net x y
        set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne $own && $best_distance <= $own_distance - $leaf_tap_gain} {
        lappend far_moves [list $iterm $own $best $own_distance $best_distance]
      }
    }
  }
  foreach move $far_moves {
    lassign $move iterm own best own_distance best_distance
    $iterm disconnect
    $iterm connect $best
    incr far_moved
    utl::info FLW 793 [format "Leaf taps: %s from %s, %.1f um away, to %s, %.1f um away" \
      [[$iterm getInst] getName] [$own getName] $own_distance [$best getName] $best_distance]
  }
  if {[llength $trunks] == 0} {
    continue
  }
  foreach trunk $trunks {
    foreach iterm [lindex $trunk 1] {
      lassign [[$iterm getInst] getLocation] rx ry
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      set farthest [expr {max($farthest, $best_distance / double($dbu))}]
      utl::info FLW 791 [format "Leaf taps: %s from %s to %s, %.1f um away" \
        [[$iterm getInst] getName] [[lindex $trunk 0] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    }
  }
}
utl::info FLW 792 [format "Leaf taps: %d registers moved off the trunk, the farthest %.1f um from its leaf's driver." \
  $moved $farthest]
utl::info FLW 794 "Leaf taps: $far_moved registers moved from a far leaf to a nearer one."
