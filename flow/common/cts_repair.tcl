# Timing repair once the clock tree is built
#
# The port delays count from the tree's mean arrival, which the constraints can find only
# once the tree exists. The flow no longer knows its own path to the constraints at this
# stage, so they come from PROJECT_SDC.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
#
# Setup is repaired again once the hold buffers have places, because those that pad an
# SRAM's inputs at the fast corner can take the last of a path's slack at the slow one.
set buffer_limit {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set buffer_limit [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$buffer_limit
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
