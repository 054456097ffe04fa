# Taps and endcaps
#
# Rows stop 1 um short of an SRAM's sides, where its pins need room to escape on M4, and
# 2 rows short of its south edge, which has no pins.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Pocket rows
#
# The tap command caps the pockets' rows, about 6 um wide, at both ends with taps. Any
# row that it leaves without a tap gets one at its west end, within the kit's distance
# of every site in the row.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "TAP_POCKET_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Taps: $added added in rows that the tap command left empty"
