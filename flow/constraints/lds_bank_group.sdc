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
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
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

# The SRAM has a typical view only, so its delays take twice the cells' derate and its
# setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# Boundary electrical
#
# The timing views for the top leave the clock pin undriven, because the view would count
# the driver into every arc while the top drives the pin from its own tree.
set data_inputs [all_inputs -no_clocks]
if {[info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Each output drives up to about 50 um of the top's wire and one register or gate input.
set_load 10 [all_outputs]

# Port budgets
#
# Every port of the partition is driven by a register on one side and lands in a
# register on the other (E3 in the top to E4 here, E6 here to E7 in the top). Such a
# path has 970 ps after setup uncertainty, and we give 550 of it to the side outside the
# port and 420 to the side inside. Outside, the top's register (about 50 ps clock to
# output at the slow corner) drives up to 12 um of channel and 20 um into the group
# with a repeater or two, about 250 ps, and the rest covers the skew between the top's
# tree and this block's insertion delay. Inside, 420 ps carries a port to a register of
# the interface band, or a register of the band to a port, with buffering for the
# request broadcast. The registered reset is a synchronous input here and takes the
# same 550. In shift every port gets 40% of the 10 ns period.
#
# Hold: every input is driven from a register of the top (or, for scan_in, the last flop
# of a chain), whose clock to output alone is about 45 ps at FF (SDFHx1, the bank group's
# own sign-off hold report). Inputs assume 30 ps of it from the mean clock arrival; the
# other 15 ps cover the top register's clock arriving before this block's mean. The
# top's hold repair, which reads this block's hold need from its timing view, adds what
# its own side lacks. With 0 ps the block put 850 hold buffers on its inputs, 1,019 of
# its 1,877 hold buffers in the band's lowest 6 um, where detailed routing then failed.
# Outputs keep 0 ps: the top's registers need no more than their own hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 550
}

# request inputs, reset and scan
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 30 $data_inputs

# return outputs and scan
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
