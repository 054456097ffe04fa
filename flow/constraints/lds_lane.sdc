# Units: ps and fF

# Mode
#
# The mode comes from sign-off (SIGNOFF_MODE = func or shift). The flow reads this file with
# no mode set: it then gets the functional clock with scan_en and test_mode left free,
# so that the scan paths get hold repair alongside the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
#
# clk_stage is clk after the top's root gate for the lane staging, so both ports carry
# one clock and paths between them are timed as one domain.
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports {clk clk_stage}]
} else {
  create_clock -name clk -period 1000 [get_ports {clk clk_stage}]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins are static in each sign-off mode: shift opens every clock gate and selects the
# chains, func closes both.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary electrical
#
# The timing views for the top leave the clock ports undriven, because the view would
# count the driver into every arc while the top drives the ports from its own tree.
if {[info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Each output drives up to about 50 um of the top's wire and one register or gate input.
set_load 10 [all_outputs]

# Port budgets
#
# A partition-to-partition port is register to register (E2 here to E3 in the top, E7 in
# the top to E8 here, and the staging gate enable and event strobes into top registers).
# Of its 970 ps after setup uncertainty, 550 go to the side outside the port: the other
# register's clock to output, the top's wire across a channel of up to 12 um with its
# repeaters, and the skew between the top's tree and this block's insertion delay. The
# request ports meet the outside's 450 ps and then about 100 ps of the top's wire from the
# south edge, 550 in all. req_ready leaves through the top's AND with the reset
# synchronizer into the outside's 450, and takes the same 550 as the partition ports.
# The return leaves through 100 ps of top wire into the outside's 500, 600 in all. In
# shift every port gets 40% of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set return_outputs [get_ports {ret_valid ret_tag* ret_beat ret_mask* ret_data*}]
if {$mode eq "shift"} {
  set budget 4000
  set return_budget 4000
} else {
  set budget 550
  set return_budget 600
}

# request link, partition inputs, reset and scan
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# partition outputs, req_ready and scan
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Test pins in the flow
#
# scan_en and test_mode change only in shift, where the period is 10 ns, and are constant
# in func. The flow, which leaves them free, holds their paths to the shift period.
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
}

# return link
set_output_delay {*}$outside -max $return_budget $return_outputs
