# Utilization of a placed database (PLACED_ODB)
if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
  error "Utilization: no placed database in PLACED_ODB"
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Standard cells with taps and without fill, over the core less the macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$unplaced > 0 || $core_area <= $macro_area} {
  error "Utilization: $unplaced cells unplaced, core $core_area um2, macros $macro_area um2"
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Utilization: cells %.1f um2, core %.1f um2, macros %.1f um2" \
  $cell_area $core_area $macro_area]
puts [format "utilization_pct %.1f" $utilization]
