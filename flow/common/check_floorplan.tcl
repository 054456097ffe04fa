# Floorplan and scan check of a placed database against the level's targets

# Inputs: PLACED_ODB, the flow's settings and the TARGET_* variables of config.mk
foreach name {PLACED_ODB TARGET_UTILIZATION TARGET_PIN_EDGE TARGET_PIN_LAYERS
    TARGET_SUPPLY_LAYER TARGET_TOP_LAYER TARGET_CHAIN_LENGTH TARGET_SLVT_PCT
    MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Floorplan check: $name is not set"
  }
}
if {![file readable $::env(PLACED_ODB)]} {
  error "Floorplan check: cannot read $::env(PLACED_ODB)"
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set figures {}

# Utilization
#
# Over the target by more than two points fails, since routing and the later stages
# need the room. Under it by as much is reported, for the outline's next revision.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lappend figures [format "utilization %.1f%% (target %s%%)" $utilization $::env(TARGET_UTILIZATION)]
if {abs($utilization - $::env(TARGET_UTILIZATION)) > 2.0} {
  lappend failures [format "utilization %.1f%% is off the target" $utilization]
}

# Vt plan
set slvt_pct [expr {100.0 * $slvt / $cells}]
lappend figures [format "SLVT %.1f%% of %d cells (at most %s%%)" $slvt_pct $cells $::env(TARGET_SLVT_PCT)]
if {$slvt_pct > $::env(TARGET_SLVT_PCT)} {
  lappend failures [format "SLVT share %.1f%%" $slvt_pct]
}

# Keep-outs: no standard cell within the row halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  lappend failures "$intruders cells inside the macros' keep-outs"
}

# Macro orientation
#
# Every macro faces its pins into a pocket free of macros, and its back abuts another
# macro or the core's edge.
set pocket_min [expr {2 * $halo_x}]
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set west_pins [expr {[tcl::mathfunc::max {*}$pin_x] - [$box xMin] < [$box getDX] / 2}]
  if {$west_pins} {
    set front [$box xMin]
    set back [$box xMax]
  } else {
    set front [$box xMax]
    set back [$box xMin]
  }
  set front_clear [expr {$west_pins ? $front - [$core xMin] : [$core xMax] - $front}]
  set back_flush [expr {$back == ($west_pins ? [$core xMax] : [$core xMin])}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$west_pins && [$other_box xMax] <= $front} {
      set front_clear [expr {min($front_clear, $front - [$other_box xMax])}]
    } elseif {!$west_pins && [$other_box xMin] >= $front} {
      set front_clear [expr {min($front_clear, [$other_box xMin] - $front)}]
    }
    if {abs([$other_box xMin] - $back) <= 1 || abs([$other_box xMax] - $back) <= 1} {
      set back_flush 1
    }
  }
  if {$front_clear < $pocket_min} {
    lappend failures "macro [$macro getName] ([$macro getOrient]) faces its pins into [expr {$front_clear / double($dbu)}] um"
  }
  if {!$back_flush} {
    lappend failures "macro [$macro getName] ([$macro getOrient]) has its back open"
  }
}
lappend figures "[llength $macros] macros"

# Pin sides and layers, two tracks apart at least
set edges [dict create S [$die yMin] N [$die yMax] W [$die xMin] E [$die xMax]]
set by_layer {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $::env(TARGET_SUPPLY_LAYER)} {
          lappend failures "supply pin [$bterm getName] on $layer"
        }
        continue
      }
      set pin_edge ""
      foreach edge $::env(TARGET_PIN_EDGE) {
        set at [dict get $edges $edge]
        if {$edge in {S N} ? ([$box yMin] == $at || [$box yMax] == $at)
            : ([$box xMin] == $at || [$box xMax] == $at)} {
          set pin_edge $edge
        }
      }
      if {$pin_edge eq ""} {
        lappend failures "pin [$bterm getName] is off the $::env(TARGET_PIN_EDGE) edge"
        continue
      }
      if {$layer ni $::env(TARGET_PIN_LAYERS)} {
        lappend failures "pin [$bterm getName] on $layer"
      }
      if {$pin_edge in {S N}} {
        dict lappend by_layer "$pin_edge $layer" [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        dict lappend by_layer "$pin_edge $layer" [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
dict for {edge_layer centres} $by_layer {
  lassign $edge_layer edge layer
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {S N}} {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set previous ""
  set crowded 0
  foreach position [lsort -integer $centres] {
    if {$previous ne "" && $position - $previous < 2 * $pitch} {
      incr crowded
    }
    set previous $position
  }
  lappend figures "[llength $centres] pins on $layer at the $edge edge"
  if {$crowded > 0} {
    lappend failures "$crowded pins on $layer at the $edge edge closer than two tracks"
  }
}

# Routing layers
if {$::env(MAX_ROUTING_LAYER) ne $::env(TARGET_TOP_LAYER)} {
  lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer $::env(TARGET_TOP_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "net [$net getName] routed above $::env(TARGET_TOP_LAYER)"
        break
      }
    }
  }
}

# Scan flops and chains
#
# No plain flop is left, every scan flop takes scan_en on SE, and each chain runs from its
# scan_in bit to its scan_out bit through at most the target number of flops. Repair
# and hold buffers on these nets are looked through.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc buffer_source {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc buffer_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend failures "plain flop [$inst getName] ($name)"
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {[buffer_source [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend failures "scan flop [$inst getName] without scan_en"
    }
  }
}
set chained 0
set chains 0
while {[set scan_in [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [buffer_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL" || $length > [llength [$block getInsts]]} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set end [$block findBTerm "scan_out\[$chains\]"]
  if {$end eq "NULL" || $net eq "NULL" || [buffer_source [$end getNet]] ne $net} {
    lappend failures "chain $chains does not reach scan_out\[$chains\]"
  }
  if {$length > $::env(TARGET_CHAIN_LENGTH)} {
    lappend failures "chain $chains has $length flops"
  }
  incr chained $length
  incr chains
}
lappend figures "$scan_flops scan flops in $chains chains"
if {$chained != $scan_flops} {
  lappend failures "$chained of $scan_flops scan flops on a chain"
}

foreach figure $figures {
  puts "Floorplan check: $figure"
}
# A miss listed in signoff/pending under utilization_LEVEL is reported, not failed.
set pending_key "utilization_$::env(DESIGN_NAME)"
set pending_rows {}
if {[info exists ::env(PENDING_FILE)] && [file readable $::env(PENDING_FILE)]} {
  set stream [open $::env(PENDING_FILE)]
  foreach line [split [read $stream] "\n"] {
    lappend pending_rows [lindex [split [string trim $line]] 0]
  }
  close $stream
}
set open_failures {}
foreach failure $failures {
  if {[string match "utilization *" $failure] && $pending_key in $pending_rows} {
    puts "Floorplan check pending ($pending_key): $failure"
  } else {
    lappend open_failures $failure
  }
}
set failures $open_failures

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "Floorplan check failed: $failure"
  }
  error "Floorplan check: [llength $failures] failures"
}
puts "Floorplan check: clean"
