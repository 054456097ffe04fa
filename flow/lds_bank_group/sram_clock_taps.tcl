# SRAM clock gates join the register tree
#
# Each gate takes its clock from the leaf net nearest to it, so the macro's clock pin
# arrives one gate delay after the flops around it, and hold repair pads the macro's
# inputs. A tap one level up would arrive with the flops, but it drags that level's net
# into the pockets, and its delay then grew by 110 ps from the placement estimate to
# global routing.
set block [ord::get_db_block]

# Nets of the ungated tree, from the clock port through buffers
set nets [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set i 0} {$i < [llength $nets]} {incr i} {
  set net [lindex $nets $i]
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    } elseif {[string match SDF* $master]} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "SRAM clock taps: net [$net getName] has no driver"
}

foreach name $::sram_gates {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest ""
  set distance inf
  foreach net $leaves {
    lassign [driver_location $net] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  [$inst findITerm CLK] connect $nearest
  puts [format "SRAM clock taps: %s on %s, %.1f um away" $name [$nearest getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Registers on the trunk moved to leaves
source $::env(PROJECT_DIR)/flow/common/clock_leaf_taps.tcl

# Branches balanced to the latest one
#
# The gated branch of the E4 registers came 40 to 50 ps after the free branch of the
# band. Hold repair then padded the request inputs of the E4 registers with delay cells
# worth about 500 ps at SS, since their input delays count from the mean arrival.
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/clock_balance.tcl

# Timing repair, shared with the lane partition
source $::env(PROJECT_DIR)/flow/common/cts_repair.tcl
