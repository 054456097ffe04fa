# Global routing of the top: layers and reserves, then overflow let through
source $::env(PROJECT_DIR)/flow/lds_top/fastroute.tcl
source $::env(PROJECT_DIR)/flow/common/grt_allow_overflow.tcl

# Clock nets on the default rule
#
# The tree builder gives its nets double spacing. Where they cross a full channel the
# router drops that rule from one net at a time and starts its extra iterations again
# after each (GRT-0273). The first pass spent five such rounds in 40 minutes with the
# overflow flat at about 750, so the top's clock nets take the default rule from the
# start.
set demoted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr demoted
  }
}
puts "Global routing: $demoted nets on the default rule"

# Port stubs held
#
# An input port whose only load is a held port buffer has nowhere for a buffer: on the
# tenth pass the hold repair after global routing tried to put one there, on the path
# from req_addr[125] into the lane, and stopped the flow (RSZ-3009, insert_buffer with no
# load). Such stubs are held too, so that repair looks past them.
set held_stubs 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
    $net setDoNotTouch 1
    incr held_stubs
  }
}
puts "Global routing: $held_stubs port stubs held"
