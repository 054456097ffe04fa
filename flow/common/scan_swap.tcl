# Scan flops and test enables, after floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Flops
#
# ASAP7's only scan flop, SDFH, has pins of its own, so swapMaster refuses it. Each DFFHQN
# is rebuilt as the SDFH of the same drive and Vt under the same name. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops to SDFH"

# Inferred clock gates
#
# Synthesis ties their test enable low. For these register-level gates the gate is the
# registers' load enable, so the test enable goes to scan_en: shift opens them, and a
# capture cycle, or functional traffic while test_mode is high, keeps the registers' own
# enables. test_mode opens only the wrappers' root and SRAM gates, which changes no data.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable || $net eq $test_mode} {
    # a wrapper's gate, whose test enable the RTL connects
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "Scan swap: $gates inferred clock gates on scan_en"

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}
