# Power bumps of the top as sign-off's IR sources
#
# VDD and VSS bumps each sit on a 50 um array, VSS offset by half a pitch in both
# directions, and each bump feeds the M9 straps of its rail under its 16 um pad. The
# points are printed as the [power] lines of signoff/lds_top.toml.
foreach name {SOURCE_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "Bump sources: cannot read the database in $name"
  }
}
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0

# M9 strap centres of each rail
proc straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
        [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
  if {[llength $found] == 0} {
    error "Bump sources: $net_name has no M9 strap"
  }
  return $found
}

foreach {net offset} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  set points {}
  set strap_list [straps $net]
  for {set bump_x $offset} {$bump_x < $width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $offset} {$bump_y < $height} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach strap $strap_list {
        lassign $strap x bottom top
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        foreach dy [list [expr {-$pad / 2 + 1}] 0.0 [expr {$pad / 2 - 1}]] {
          set y [expr {$bump_y + $dy}]
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "Bump sources: no $net strap under the bump at $bump_x $bump_y"
      }
    }
  }
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
}
