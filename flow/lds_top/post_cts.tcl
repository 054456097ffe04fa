# After the clock tree: branches balanced, the partitions counted with the insertion
# delay of their views, the port registers of clk tapped to the mean arrival,
# then repair on the SDC read again
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/lds_top/port_register_tap.tcl
source $::env(PROJECT_DIR)/flow/common/cts_repair.tcl
