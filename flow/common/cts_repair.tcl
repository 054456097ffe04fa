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
# Hold repair may use the kit's delay cells, which the platform bars along with every
# other cell of fractional drive. On the bank group they cut the hold buffers from 3,006
# to 840.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
