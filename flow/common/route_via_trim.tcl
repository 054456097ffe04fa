# Supply via stacks narrowed or removed beside the route stage's last markers
#
# Runs first after the route stage, on its database (5_3_fillcell.odb) and its last
# report (5_route_drc.rpt), and writes 5_3_route_via_trim.odb and
# 5_3_route_via_trim_drc.rpt, which the clean stage (route_clean.tcl) reads. The grid
# joins each M2 rail to the M5 straps through a stack whose M2-M3 via has three cuts in a
# row and whose M3-M4 via has two, so its M3 pad is 90 nm wide and takes the tracks on
# both sides of the strap's centre. A signal that must pass beside it on the next M3
# track stands 15 nm from the pad, against the kit's 18 nm, and the router cannot always
# move it: where a net joins two cells that stand directly under a strap pair, its pins
# leave it no other track. Here each generated M2-M3 or M3-M4 via of a supply net whose
# M3 shape comes within 18 nm of an M3 marker's box is replaced by the kit's single-cut
# via (VIA23, VIA34) at the same origin, whose M3 pad is 18 nm wide on the centre track,
# and the grid's own M3 rectangle that covered the old pads goes with them. The stack
# keeps its M4-M5 via and its rail, only the named stacks change, and no signal wire
# moves.
#
# A marker on M4 between a signal and a supply stack's M4 pad is a signal on the M4
# track through the stack's centre, which the router does not move: each net that its
# repair passes routed in the place of the lane's one such short took the same track.
# That stack is removed whole (its vias from M2 to M5 and the grid's M3 and M4
# rectangles within their pads); its rail keeps the stacks at the other straps.
#
# After the changes the router's checker runs in a box 1 um around each changed stack; a
# marker on the box's edge is the checker's own at a cut shape and is left out, as
# sign-off's routing check leaves out those at its tiles' edges. The new report is the
# old one's markers outside the boxes and the checker's inside them. With no via to
# change, the database and the report are written as they were read, so that the stages
# after it always find their inputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/common/route_markers.tcl

set source_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [route_read_markers $source_report "Via trim"]
puts "Via trim: [llength $markers] markers in [file tail $source_report]"

set single(M2) [$tech findVia VIA23]
set single(M3) [$tech findVia VIA34]
if {$single(M2) eq "NULL" || $single(M3) eq "NULL"} {
  utl::error FLW 813 "Via trim: the kit's VIA23 or VIA34 is missing."
}
set spacing [expr {round(0.018 * $dbu)}]

# Generated supply vias to replace, found first and changed after
set replace {}
foreach entry [route_supply_vias_near $markers M3 $spacing] {
  lassign $entry sbox swire vx vy via name
  set bottom [[$via getBottomLayer] getName]
  if {$bottom in {M2 M3} && ![dict exists $replace $sbox]} {
    dict set replace $sbox [list $swire $bottom $vx $vy [$via getName] $name]
  }
}

# Stacks to remove: those whose M4 pad an M4 marker touches
set remove {}
foreach entry [route_supply_vias_near $markers M4 0] {
  lassign $entry sbox swire vx vy via name
  dict set remove [list $swire $vx $vy] $name
}

set report $::env(REPORTS_DIR)/5_3_route_via_trim_drc.rpt
if {[dict size $replace] == 0 && [dict size $remove] == 0} {
  puts "Via trim: no supply via beside an M3 or M4 marker, the database is written as it was read"
  file copy -force $source_report $report
  orfs_write_db $::env(RESULTS_DIR)/5_3_route_via_trim.odb
  exit
}

# The old vias' M3 pads, for each stack (a supply wire and an origin)
set stacks {}
dict for {sbox entry} $replace {
  lassign $entry swire bottom vx vy name net
  set key [list $swire $vx $vy]
  foreach shape [[$sbox getBlockVia] getBoxes] {
    if {[[$shape getTechLayer] getName] ne "M3"} {
      continue
    }
    set pad [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
      [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
    if {[dict exists $stacks $key]} {
      lassign [dict get $stacks $key] x1 y1 x2 y2
      lassign $pad px1 py1 px2 py2
      set pad [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
    }
    dict set stacks $key $pad
  }
}

dict for {sbox entry} $replace {
  lassign $entry swire bottom vx vy name net
  set type [$sbox getWireShapeType]
  odb::dbSBox_create $swire $single($bottom) $vx $vy $type
  odb::dbSBox_destroy $sbox
  puts [format "Via trim: %s's %s at (%.3f, %.3f) um replaced by %s" $net $name \
    [expr {double($vx) / $dbu}] [expr {double($vy) / $dbu}] [$single($bottom) getName]]
}

# The grid's M3 rectangle over each stack's old pads
set check_boxes {}
set reach [expr {round(1.0 * $dbu)}]
dict for {key pad} $stacks {
  lassign $key swire vx vy
  lassign $pad x1 y1 x2 y2
  set covers {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M3"} {
      continue
    }
    if {[$sbox xMin] >= $x1 && [$sbox yMin] >= $y1 && [$sbox xMax] <= $x2 && [$sbox yMax] <= $y2} {
      lappend covers $sbox
    }
  }
  foreach sbox $covers {
    puts [format "Via trim: the grid's M3 rectangle (%.3f, %.3f) - (%.3f, %.3f) um removed" \
      [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
      [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    odb::dbSBox_destroy $sbox
  }
  lappend check_boxes [list [expr {$vx - $reach}] [expr {$vy - $reach}] [expr {$vx + $reach}] [expr {$vy + $reach}]]
}

# Each stack to remove: its vias at the origin, and the grid's rectangles on M3 and M4
# that lie within their pads
dict for {key name} $remove {
  lassign $key swire vx vy
  set vias {}
  set pads [dict create]
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    lassign [$sbox getViaXY] x y
    if {$x != $vx || $y != $vy} {
      continue
    }
    lappend vias $sbox
    set via [$sbox getBlockVia]
    set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
    # One box a layer, over all the stack's pads there
    foreach shape $boxes {
      set layer_name [[$shape getTechLayer] getName]
      set pad [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
        [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
      if {[dict exists $pads $layer_name]} {
        lassign [dict get $pads $layer_name] x1 y1 x2 y2
        lassign $pad px1 py1 px2 py2
        set pad [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
      }
      dict set pads $layer_name $pad
    }
  }
  set covers {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      continue
    }
    set layer_name [[$sbox getTechLayer] getName]
    if {$layer_name ni {M3 M4}} {
      continue
    }
    if {![dict exists $pads $layer_name]} {
      continue
    }
    lassign [dict get $pads $layer_name] x1 y1 x2 y2
    if {[$sbox xMin] >= $x1 && [$sbox yMin] >= $y1 && [$sbox xMax] <= $x2 && [$sbox yMax] <= $y2} {
      lappend covers $sbox
    }
  }
  foreach sbox $vias {
    set via [$sbox getBlockVia]
    set via_name [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
    puts [format "Via trim: %s's %s at (%.3f, %.3f) um removed with its stack" $name $via_name \
      [expr {double($vx) / $dbu}] [expr {double($vy) / $dbu}]]
    odb::dbSBox_destroy $sbox
  }
  foreach sbox $covers {
    puts [format "Via trim: the grid's %s rectangle (%.3f, %.3f) - (%.3f, %.3f) um removed" \
      [[$sbox getTechLayer] getName] [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
      [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    odb::dbSBox_destroy $sbox
  }
  lappend check_boxes [list [expr {$vx - $reach}] [expr {$vy - $reach}] [expr {$vx + $reach}] [expr {$vy + $reach}]]
}

# The router's checker around each changed stack
set kept {}
foreach marker $markers {
  set inside 0
  foreach area $check_boxes {
    if {[route_boxes_near [lindex $marker 2] $area 0]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend kept [lindex $marker 4]
  }
}
set index 0
set edge [expr {round(0.05 * $dbu)}]
foreach area $check_boxes {
  set output $::env(REPORTS_DIR)/5_3_route_via_trim_check[incr index].rpt
  lassign $area x1 y1 x2 y2
  drt::check_drc -output_file $output -box [list $x1 $y1 $x2 $y2]
  foreach marker [route_read_markers $output "Via trim"] {
    lassign [lindex $marker 2] mx1 my1 mx2 my2
    if {$mx1 - $x1 < $edge || $my1 - $y1 < $edge || $x2 - $mx2 < $edge || $y2 - $my2 < $edge} {
      continue
    }
    lappend kept [lindex $marker 4]
  }
}
set stream [open $report w]
foreach text $kept {
  puts $stream $text
}
close $stream
puts "Via trim: [dict size $replace] vias replaced in [dict size $stacks] stacks, [dict size $remove] stacks removed; [llength $kept] markers left, against [llength $markers]"
orfs_write_db $::env(RESULTS_DIR)/5_3_route_via_trim.odb
