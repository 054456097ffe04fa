# Top placement: root gates and channel fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc partition_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 741 "Partition $name is missing."
  }
  return [$inst getBBox]
}

# Root gates
#
# The five root gates sit side by side at the middle of the channel south of the lane
# strip, where the clock trunk from the south edge ends. They are fixed before placement,
# so that their enable registers, which the placer pulls towards them, sit beside them.
# Each drives its branch's wire of 50 um or more to a partition's clock pin. On the
# fourth pass an ICGx1 gave 133 ps of slew on that wire at the fast corner, and the
# routed wires to groups 2 and 3, which run along the south channel, came about 120 ps
# later than those to groups 0 and 1, so the root gates are ICGx5, as are the bank
# group's SRAM gates.
set root_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set gates {}
foreach name {u_gate_group0 u_gate_group1 u_gate_group2 u_gate_group3 u_gate_stage} {
  set inst [$block findInst $name.u_icg]
  if {$inst eq "NULL"} {
    utl::error FLW 742 "Root gate $name.u_icg is missing."
  }
  $inst swapMaster $root_gate
  lappend gates $inst
}
set middle_y [expr {[[partition_box u_lane] yMin] - 6 * $dbu}]
set row_found 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= $middle_y && [$row_box yMax] > $middle_y} {
    set row_found 1
    break
  }
}
if {!$row_found} {
  utl::error FLW 743 "No row at the middle of the south channel."
}
set site_width [[$row getSite] getWidth]
set total 0
foreach inst $gates {
  incr total [expr {[[$inst getMaster] getWidth] + $site_width}]
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set x [expr {(($die_middle - $total / 2) / $site_width) * $site_width}]
foreach inst $gates {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 744 [format "%s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double([$row_box yMin]) / $dbu}]]
  incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
}

# Channel fences
#
# Each channel holds the request registers (E3) of the two groups beside it and the
# return register (E7) of that side, with the logic that only feeds them. Left to
# wirelength, the placer spilled a few hundred of them into the port band and the gaps
# between the groups, from where their nets had to cross a group sideways, which no
# layer allows, and global routing overflowed.
proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc fence {name box prefixes} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]] && ![$inst isFixed]} {
        dict set members [$inst getName] $inst
      }
    }
  }

  # two levels of fan-in, clock gates included, that drive nothing else and lie in no
  # other fence
  for {set level 0} {$level < 2} {incr level} {
    foreach inst [dict values $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set other [$driver getInst]
        if {[dict exists $members [$other getName]] || [[$other getMaster] isBlock]
            || [$other isFixed] || [$other getGroup] ne "NULL"} {
          continue
        }
        if {[feeds_only $other $members]} {
          dict set members [$other getName] $other
        }
      }
    }
  }

  # The inverter that gives each QN flop its true output drives the partition pin,
  # so it joins the fence with its flop.
  foreach inst [dict values $members] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || [dict exists $members [$other getName]] || [$other isFixed]
            || [$other getGroup] ne "NULL"} {
          continue
        }
        set master [$other getMaster]
        if {[string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
          dict set members [$other getName] $other
        }
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  utl::info FLW 745 "[dict size $members] cells fenced in $name."
}

# The fences span the channels from partition to partition. Rows stop at the
# partitions' halos, so no cell lands against a partition's edge.
set core [$block getCoreArea]
set lane_box [partition_box u_lane]
fence north_channel [list [$core xMin] [$lane_box yMax] [$core xMax] \
  [[partition_box u_bank_group0] yMin]] \
  {u_request_pipe0 u_request_pipe1 u_return_pipe_g01}
fence south_channel [list [$core xMin] [[partition_box u_bank_group2] yMax] [$core xMax] \
  [$lane_box yMin]] \
  {u_request_pipe2 u_request_pipe3 u_return_pipe_g23 u_clock_control}

# Ring node, event counters and reset synchronizers
#
# On the third pass the placer put the ring node in the gap between groups 2 and 3 and
# left both reset synchronizers at their reset pins, in the port band. ring_clk's tree
# then spanned the ring synchronizer's two flops at the die's corner and the ring node
# 100 um away: the tree builder laid its H-tree over group 2, whose buffers the
# legalizer moved to the gap's edge at up to 100 um from their sinks, and 47 clock pins
# saw up to 187 ps of slew at the typical corner. The core synchronizer's flops hung on a
# leaf 72 ps later than the other two registers at ports, one of them in the event
# counters. With the ring node and the synchronizers alone fenced, the placer moved the
# event counters, which feed the ring node's shadows, to the gaps' far ends. So they all
# share one fence in the gap, and each clock's sinks lie together. In the gap's northern
# 70 um the fence's 847 cells stood where the gap meets the south channel, which global
# routing overflowed, so the fence takes the southern 70 um, by the core reset and
# clock pins at the middle of the south edge.
#
# On the top's eighth pass the core synchronizer's flops stood at the fence's southern
# end, by rst_n, while the other two registers on port paths of clk stood 70 um and more
# to the north (one in the event counters at the fence's northern end, one in the clock
# control in the south channel). The tree reached the synchronizer through a leaf with a
# long input wire, and sign-off read its clock 57.4 ps after the three registers' mean at
# the slow corner (the limit is 50). So the core synchronizer takes a fence of its own,
# 4 um tall, just north of this one, beside the event counters. rst_n reaches it through
# about 75 um more wire, which its own set_max_delay of 1 ns leaves room for.
set gap_south [[partition_box u_bank_group2] yMin]
set gap_north [expr {$gap_south + 70 * $dbu}]
set gap_west [[partition_box u_bank_group2] xMax]
set gap_east [[partition_box u_bank_group3] xMin]
fence ring_gap [list $gap_west $gap_south $gap_east $gap_north] \
  {u_ring_node u_event_counters u_sync_ring}
fence core_sync [list $gap_west $gap_north $gap_east [expr {$gap_north + 4 * $dbu}]] \
  {u_sync_core}

# Side margins beside the bank groups
#
# The groups stand about 4 um in from the die's west and east edges. In a trial before
# the top's sixth pass, the request wires whose ports lie within 2 um of a group's edge
# ran their 124 um on M3 or M5 in the margin's outermost routing cell, against M7 over
# the group for their neighbours, and were the worst setup paths into the lane (-49.4 ps
# on M3, about -25 ps on M5, -12 ps and better on M7, flow's estimate at global route);
# on the top's fifth pass the same wires on M3 read -65 to -100 ps after routing. A region
# adjustment of the global router's M3 and M5 capacity in these strips was tried first
# and left the outermost column's capacity in place. So each margin takes M3 and M5
# routing obstructions over the group's height. The grid's M5 straps in the margin lie
# under them, and they cover no signal pin. Wires that must run beside a group climb to
# M7 over it. A cell in the margin could then reach its neighbours only through M3 or
# M5, and none but the taps needs it (five stood there in the trial), so the margin's
# rows go, with their end caps and taps. A placement blockage over them made global
# placement diverge (GPL-0305), and one set after global placement failed the
# legalizer's check on the taps beneath it (DPL-0033).
set die [$block getDieArea]
set tech [ord::get_db_tech]
set margins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lds_bank_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$die xMin] < 5 * $dbu} {
    set margin [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {[$die xMax] - [$box xMax] < 5 * $dbu} {
    set margin [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  } else {
    continue
  }
  # The obstructions stop 0.5 um short of the group's north and south edges: on the top's
  # sixth pass the detailed router marked the obstruction against the group's corner pins
  # on M5 (four Metal Spacing markers, one at each group's inner corner).
  lassign $margin x_min y_min x_max y_max
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      $x_min [expr {$y_min + $dbu / 2}] $x_max [expr {$y_max - $dbu / 2}]
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x_min && [$row_box xMax] <= $x_max
        && [$row_box yMin] >= $y_min && [$row_box yMax] <= $y_max} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set cells 0
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if {[$cell isFixed] && [[$cell getMaster] getType] ne "BLOCK"
        && [$cell_box xMin] >= $x_min && [$cell_box xMax] <= $x_max
        && [$cell_box yMin] >= $y_min && [$cell_box yMax] <= $y_max} {
      if {[[$cell getMaster] getType] ni {ENDCAP CORE_WELLTAP}
          && ![string match TAPCELL* [[$cell getMaster] getName]]} {
        utl::error FLW 749 "Fixed cell [$cell getName] in the margin beside [$inst getName]."
      }
      odb::dbInst_destroy $cell
      incr cells
    }
  }
  if {$rows == 0} {
    utl::error FLW 750 "No rows in the margin beside [$inst getName]."
  }
  incr margins
  utl::info FLW 747 [format "%s margin %.3f %.3f to %.3f %.3f: no M3 or M5; %d rows and %d end caps and taps removed" \
    [$inst getName] {*}[lmap value $margin {expr {double($value) / $dbu}}] $rows $cells]
}
if {$margins != 4} {
  utl::error FLW 748 "$margins bank groups found beside the die's edges, not 4."
}
