# Nets that the next revision's ECO reads by name
#
# Each bank's staging write enable, the permute's first-beat strobe and each bank's
# staging select term. The strobe has no load yet, so without dont_touch the floorplan's
# dead-logic sweep removes it, and repair could rename the others.
set kept [get_nets {perm_first_q stage_we_q[*] stage_read[*]}]
if {[llength $kept] != 17} {
  error "Keep: [llength $kept] of 17 kept nets found"
}
set_dont_touch $kept
