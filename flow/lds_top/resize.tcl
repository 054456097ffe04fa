# Channel fences released
#
# The fences have shaped global placement. Detailed placement would hold every other cell
# out of them, and repair buffers that join no fence would have to leave the channels, so
# they go before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Port buffers at their pins
#
# The placer leaves a port's buffer anywhere along its two-pin nets, often next to the
# partition pin, so the outside driver carries the wire over the south groups. Each buffer
# is moved to its pin before repair, so that repair sizes it for that wire instead.
# Detailed placement legalizes them later.
set core [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }

  # pin centre, pulled inside the core by half the buffer
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 751 "$moved port buffers moved to their pins."
