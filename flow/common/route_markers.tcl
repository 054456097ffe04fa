# The router's markers, and the supply vias beside them, for the stages after the route
# stage (route_via_trim.tcl, route_clean.tcl)

# Markers of a detailed route report: {type layer {x1 y1 x2 y2} {nets} text}, the box in
# database units. Net names stay as the report writes them, a bus bit's brackets escaped
# (e1_bank\[43\]) as the database names it; the report's words are split on blanks, not
# read as a Tcl list, which would drop the backslashes. A line that is none of the
# report's is an error, as is a missing report.
proc route_read_markers {report stage} {
  if {![file readable $report]} {
    utl::error FLW 840 "$stage: cannot read $report."
  }
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set type ""
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      set text $line
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      append text \n$line
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      continue
    }
    if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
           $line -> x1 y1 x2 y2 layer]} {
      append text \n$line
      lappend markers [list $type $layer [list [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
        [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]] $nets $text]
      continue
    }
    if {[string trim $line] ne ""} {
      utl::error FLW 841 "$stage: cannot read the line '$line' of $report."
    }
  }
  return $markers
}

# Whether two boxes come within gap of each other
proc route_boxes_near {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 - $gap < $bx2 && $bx1 < $ax2 + $gap && $ay1 - $gap < $by2 && $by1 < $ay2 + $gap}]
}

# Generated vias of the supply nets that the markers on a layer name, whose shape on that
# layer comes within gap of the marker's box: {sbox swire x y via net}, in the markers'
# order, a via once for each marker and shape that it meets.
proc route_supply_vias_near {markers layer gap} {
  set block [ord::get_db_block]
  set found {}
  foreach marker $markers {
    lassign $marker type marker_layer box nets
    if {$marker_layer ne $layer} {
      continue
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
            continue
          }
          set via [$sbox getBlockVia]
          lassign [$sbox getViaXY] vx vy
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ne $layer} {
              continue
            }
            set pad [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
              [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
            if {[route_boxes_near $pad $box $gap]} {
              lappend found [list $sbox $swire $vx $vy $via [$net getName]]
            }
          }
        }
      }
    }
  }
  return $found
}
