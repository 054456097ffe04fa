# After the clock tree: branches balanced, the partitions counted with the insertion
# delay of their views, then repair on the SDC read again
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/common/cts_repair.tcl
