# SRAM clock gates, before the clock tree
#
# The wrapper's ICGx1 cannot drive the macro's 25 fF clock pin (468 ps of slew and 212 ps
# of delay at the slow corner), so each gate becomes an ICGx5 beside the pin. The tree
# builder would also put the gates on a tree of their own, which it balances against the
# registers with chains of delay buffers, so they leave the root net here and join the
# register tree afterwards (sram_clock_taps.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set clearance [expr {round(1.2 * $dbu)}]
set ::sram_gates {}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set rams {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend rams $iterm
    }
  }
  if {[llength $rams] != 1 || ![[[[lindex $rams 0] getInst] getMaster] isBlock]} {
    continue
  }

  # Beside the clock pin, in the pocket that the pins face, clear of the rows' 1 um
  # keep-out at the macro's side
  set ram [[lindex $rams 0] getInst]
  set pin [[lindex $rams 0] getBBox]
  set ram_box [$ram getBBox]
  $inst swapMaster $gate_master
  if {[$pin xMin] - [$ram_box xMin] < [$ram_box xMax] - [$pin xMax]} {
    set x [expr {[$ram_box xMin] - $clearance - [$gate_master getWidth]}]
  } else {
    set x [expr {[$ram_box xMax] + $clearance}]
  }
  $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set clock_pin [$inst findITerm CLK]
  lappend ::sram_gates [$inst getName]
  $clock_pin disconnect
}
if {[llength $::sram_gates] != 16} {
  error "SRAM clock gates: [llength $::sram_gates] found, expected 16"
}
puts "SRAM clock gates: [llength $::sram_gates] resized, moved beside their pins and taken off the root net"
