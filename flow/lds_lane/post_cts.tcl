# After the clock tree: registers on far leaves moved to near ones, branches balanced, the
# flag's skew, then repair on the SDC read again
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/clock_leaf_taps.tcl
source $::env(PROJECT_DIR)/flow/common/clock_balance.tcl

# Useful skew on the multi-pass flag
#
# The flag and req_ready are computed from the request pins in the accepting cycle and
# close the strip's longest paths. Their two flops take the clock three buffers later.
# On the second pass two buffers (42 ps at SS) brought them only to the mean arrival of
# the port registers (+5 ps), and the flag still missed by 19.9 ps at sign-off; the third
# (about 17 ps) leaves them about 22 ps after the mean, inside the 50 ps that a port
# register may stand. The paths that they start have the room.
set skew_flops {u_request/e0_multi_pass$_SDFF_PN0_ u_request/req_ready$_SDFF_PN0_}
set skewed 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $skew_flops [file dirname $name]] < 0} {
    continue
  }
  foreach stage {0 1 2} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name flag_skew_${skewed}_$stage -net_name flag_skew_net_${skewed}_$stage
  }
  incr skewed
}
if {$skewed != [llength $skew_flops]} {
  utl::error FLW 771 "Flag skew: found $skewed of [llength $skew_flops] flops."
}

# Hold repair may use the kit's delay cells, which the platform bars along with every
# other cell of fractional drive. The strip has no SRAM inputs for them to slow down.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source $::env(PROJECT_DIR)/flow/common/cts_repair.tcl
