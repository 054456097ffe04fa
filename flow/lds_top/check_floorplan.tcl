# Floorplan check of the placed top against its targets

proc box_edges {box die} {
  set edges {}
  if {[$box yMin] == [$die yMin]} {
    lappend edges S
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges W
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges E
  }
  if {[$box yMax] == [$die yMax]} {
    lappend edges N
  }
  return $edges
}

proc conclude {figures failures} {
  foreach figure $figures {
    puts "Top floorplan check: $figure"
  }
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "Top floorplan check failed: $failure"
    }
    error "Top floorplan check: [llength $failures] failures"
  }
  puts "Top floorplan check: clean"
}

set figures {}
set failures {}

# Inputs
foreach name {PLACED_ODB TARGET_ASPECT TARGET_DIE TARGET_PLAIN_CHANNEL TARGET_REGISTER_CHANNEL
    TARGET_PIN_LAYERS TARGET_SUPPLY_LAYERS TARGET_TOP_LAYER MAX_ROUTING_LAYER
    DETAILED_ROUTE_TOP_LAYER PRE_DETAIL_ROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend failures "$name is not set"
  }
}
foreach name {TARGET_ASPECT TARGET_PLAIN_CHANNEL TARGET_REGISTER_CHANNEL} {
  if {[info exists ::env($name)] && ![string is double -strict $::env($name)]} {
    lappend failures "$name is not a number: $::env($name)"
  }
}
if {[info exists ::env(TARGET_DIE)] && ([llength $::env(TARGET_DIE)] != 2
    || ![string is double -strict [lindex $::env(TARGET_DIE) 0]]
    || ![string is double -strict [lindex $::env(TARGET_DIE) 1]])} {
  lappend failures "TARGET_DIE is not a width and a height: $::env(TARGET_DIE)"
}
if {[info exists ::env(TARGET_PIN_LAYERS)] && ([llength $::env(TARGET_PIN_LAYERS)] % 2 != 0
    || [lsort [dict keys $::env(TARGET_PIN_LAYERS)]] ne {E S W})} {
  lappend failures "TARGET_PIN_LAYERS does not give layers for S, W and E: $::env(TARGET_PIN_LAYERS)"
}
if {[info exists ::env(PLACED_ODB)] && ![file readable $::env(PLACED_ODB)]} {
  lappend failures "cannot read $::env(PLACED_ODB)"
}
if {[llength $failures] > 0} {
  conclude $figures $failures
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lappend figures "database $::env(PLACED_ODB)"

# Outline
lassign $::env(TARGET_DIE) width_target height_target
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_height / $die_width}]
lappend figures [format "die %.3f x %.3f um (target %s x %s um)" $die_width $die_height $width_target $height_target]
lappend figures [format "height to width %.4f (target %s within 0.5%%)" $aspect $::env(TARGET_ASPECT)]
if {abs($die_width - $width_target) > 0.5 / $dbu || abs($die_height - $height_target) > 0.5 / $dbu} {
  lappend failures [format "die is %.3f x %.3f um, not %s x %s um" $die_width $die_height \
    $width_target $height_target]
}
if {abs($aspect / $::env(TARGET_ASPECT) - 1.0) > 0.005} {
  lappend failures [format "height to width is %.4f, not %s" $aspect $::env(TARGET_ASPECT)]
}

# Partitions, north to south
#
# Groups 2 and 3 are mirrored north to south so that their interface band faces the strip.
set layout {
  u_bank_group0 {lds_bank_group R0 north}
  u_bank_group1 {lds_bank_group R0 north}
  u_lane {lds_lane R0 strip}
  u_bank_group2 {lds_bank_group MX south}
  u_bank_group3 {lds_bank_group MX south}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $layout [$inst getName]]} {
    lappend failures "unexpected partition [$inst getName] ([[$inst getMaster] getName])"
  }
}
set boxes {}
dict for {name placement} $layout {
  lassign $placement master orientation row
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "partition $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend failures "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend failures "$name is [$inst getOrient], not $orientation"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend figures [format "%s %s %s at %.3f %.3f to %.3f %.3f um" $name [$inst getOrient] \
    [$inst getPlacementStatus] {*}[lmap edge [dict get $boxes $name] {expr {$edge / double($dbu)}}]]
}

set names [dict keys $boxes]
foreach first $names {
  foreach second [lrange $names [lsearch $names $first]+1 end] {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "$first overlaps $second"
    }
  }
}

# Rows and columns
if {[dict size $boxes] == [dict size $layout]} {
  lassign [dict get $boxes u_bank_group0] g0x0 g0y0 g0x1 g0y1
  lassign [dict get $boxes u_bank_group1] g1x0 g1y0 g1x1 g1y1
  lassign [dict get $boxes u_bank_group2] g2x0 g2y0 g2x1 g2y1
  lassign [dict get $boxes u_bank_group3] g3x0 g3y0 g3x1 g3y1
  lassign [dict get $boxes u_lane] lx0 ly0 lx1 ly1
  if {$g0y0 != $g1y0 || $g2y0 != $g3y0} {
    lappend failures "the groups of a row do not share their y"
  }
  if {$g0y0 < $ly1 || $g1y0 < $ly1} {
    lappend failures "the north row is not north of u_lane"
  }
  if {$g2y1 > $ly0 || $g3y1 > $ly0} {
    lappend failures "the south row is not south of u_lane"
  }
  if {$g0x1 > $g1x0 || $g2x1 > $g3x0} {
    lappend failures "groups 0 and 2 do not take the west column"
  }
  if {$g0x0 != $g2x0 || $g1x0 != $g3x0} {
    lappend failures "the groups of a column do not share their x"
  }
  lappend figures [format "port band %.3f um below the south row" [expr {($g2y0 - [$core yMin]) / double($dbu)}]]
} else {
  lappend failures "rows and channels are not measured without all five partitions"
}

# Channels between facing partitions
#
# Two partitions face each other when their spans overlap across the gap and no other
# partition stands in it. A channel beside the strip holds the top's registers and is
# held to its own width. Every other channel is plain.
set channels {}
foreach first $names {
  foreach second [lrange $names [lsearch $names $first]+1 end] {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set across_x [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
    set across_y [expr {min($ay1, $by1) > max($ay0, $by0)}]
    if {$across_x && ($by0 >= $ay1 || $ay0 >= $by1)} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
        [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set width [expr {([lindex $gap 3] - [lindex $gap 1]) / double($dbu)}]
    } elseif {$across_y && ($bx0 >= $ax1 || $ax0 >= $bx1)} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
        [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set width [expr {([lindex $gap 2] - [lindex $gap 0]) / double($dbu)}]
    } else {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1
    set blocked 0
    foreach other $names {
      lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
      if {$other ni [list $first $second] && $ox0 < $gx1 && $gx0 < $ox1 && $oy0 < $gy1 && $gy0 < $oy1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      dict set channels [list $first $second] $width
    }
  }
}

foreach pair {{u_bank_group0 u_bank_group1} {u_bank_group2 u_bank_group3} {u_bank_group0 u_lane}
    {u_bank_group1 u_lane} {u_lane u_bank_group2} {u_lane u_bank_group3}} {
  if {[dict size $boxes] == [dict size $layout] && ![dict exists $channels $pair]} {
    lappend failures "no channel between [join $pair { and }]"
  }
}
dict for {pair width} $channels {
  lassign $pair first second
  if {"strip" in [list [lindex [dict get $layout $first] 2] [lindex [dict get $layout $second] 2]]} {
    lappend figures [format "register channel between %s and %s %.3f um (target %s um)" \
      $first $second $width $::env(TARGET_REGISTER_CHANNEL)]
    if {abs($width - $::env(TARGET_REGISTER_CHANNEL)) > 0.01} {
      lappend failures [format "register channel between %s and %s is %.3f um, not %s um" \
        $first $second $width $::env(TARGET_REGISTER_CHANNEL)]
    }
  } else {
    lappend figures [format "plain channel between %s and %s %.3f um (at most %s um)" \
      $first $second $width $::env(TARGET_PLAIN_CHANNEL)]
    if {$width > $::env(TARGET_PLAIN_CHANNEL) + 0.5 / $dbu} {
      lappend failures [format "plain channel between %s and %s is %.3f um, over %s um" \
        $first $second $width $::env(TARGET_PLAIN_CHANNEL)]
    }
  }
}

# Pin sides and layers
#
# Each port's side follows from its name, so a port added later without a side fails.
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(req_|ret_)} $name] || $name in {clk rst_n}} {
    set side S
  } elseif {[regexp {^(ring_in_|scan_in\[)} $name] || $name in {ring_clk ring_rst_n scan_en test_mode}} {
    set side W
  } elseif {[regexp {^(ring_out_|scan_out\[)} $name]} {
    set side E
  } else {
    lappend failures "port $name belongs to no edge"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend failures "port $name has no pin"
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend failures "port $name is [$bpin getPlacementStatus]"
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges [box_edges $box $die]
      if {$side ni $edges} {
        lappend failures "port $name is on the [expr {$edges eq {} ? {die's inside} : "$edges edge"}], not $side"
        continue
      }
      if {$layer ni [dict get $::env(TARGET_PIN_LAYERS) $side]} {
        lappend failures "port $name is on $layer at the $side edge"
      }
      dict incr counts "$side $layer"
    }
  }
}
foreach side {S W E} {
  foreach key [lsort [dict keys $counts "$side *"]] {
    lappend figures "[dict get $counts $key] pins on [lindex $key 1] at the $side edge"
  }
}

# Supply pins
#
# The grid generator adds a supply pin wherever a rail or strap meets the die's edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set box_edges [box_edges $box $die]
      if {$box_edges eq {}} {
        lappend failures "supply pin [$bterm getName] inside the die on $layer"
      }
      set edges [lsort -unique [concat $edges $box_edges]]
      dict incr shapes $layer
    }
  }
  set summary {}
  dict for {layer count} $shapes {
    lappend summary "$count on $layer"
    if {$layer ni $::env(TARGET_SUPPLY_LAYERS)} {
      lappend failures "supply pin [$bterm getName] has $count shapes on $layer"
    }
  }
  if {$summary eq {}} {
    lappend figures "supply pin [$bterm getName] ([$bterm getSigType]) has no shapes"
  } else {
    lappend figures "supply pin [$bterm getName] ([$bterm getSigType]) at the [join $edges { and }]\
      edge: [join $summary {, }] (layers allowed: $::env(TARGET_SUPPLY_LAYERS))"
  }
}

# Routing layers
if {$::env(MAX_ROUTING_LAYER) ne $::env(TARGET_TOP_LAYER)} {
  lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $::env(TARGET_TOP_LAYER)"
}
# Detailed routing takes its layers from the hook before it, since the global router's
# range reaches M8.
set droute_top $::env(DETAILED_ROUTE_TOP_LAYER)
if {$droute_top ne $::env(TARGET_TOP_LAYER)} {
  lappend failures "DETAILED_ROUTE_TOP_LAYER is $droute_top, not $::env(TARGET_TOP_LAYER)"
}
if {![file readable $::env(PRE_DETAIL_ROUTE_TCL)]
    || ![regexp {set_routing_layers -signal \S+-\$::env\(DETAILED_ROUTE_TOP_LAYER\)} \
      [read [open $::env(PRE_DETAIL_ROUTE_TCL)]]]} {
  lappend failures "PRE_DETAIL_ROUTE_TCL does not set the signal layers up to DETAILED_ROUTE_TOP_LAYER"
}
lappend figures "top routing layer $::env(MAX_ROUTING_LAYER), detailed routing to $droute_top (target $::env(TARGET_TOP_LAYER))"

set top_layer [$tech findLayer $::env(TARGET_TOP_LAYER)]
if {$top_layer eq "NULL"} {
  lappend failures "layer $::env(TARGET_TOP_LAYER) is not in the technology"
} else {
  set top_level [$top_layer getRoutingLevel]
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "net [$net getName] routed above $::env(TARGET_TOP_LAYER)"
        break
      }
    }
  }
  if {$routed == 0} {
    lappend figures "no signal wires in the database, so only the settings are held to $::env(TARGET_TOP_LAYER)"
  } else {
    lappend figures "$routed routed nets held to $::env(TARGET_TOP_LAYER)"
  }
}

conclude $figures $failures
