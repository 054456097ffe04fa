include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/lds_top

export DESIGN_NAME = lds_top
export DESIGN_NICKNAME = lds_top

# Design
#
# The partitions are hardened blocks. Synthesis sees them as cells of their Liberty
# views, which top.mk copies to where the flow's BLOCKS list looks for them.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  lds_pkg.sv lds_sync.sv lds_clock_gate.sv lds_clock_control.sv lds_request_pipe.sv \
  lds_return_pipe.sv lds_event_counters.sv lds_ring_node.sv lds_top.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/lds_top.sdc
export BLOCKS = lds_bank_group lds_lane
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# Floorplan
#
# 218.16 x 283.5 um, 1.3 : 1. The core starts one row up, since a rail on the die's edge
# would lose its vias. Rows remain in the port band, the two channels, the gaps between
# the bank groups and the 4 um margins beside the partitions.
export DIE_AREA = 0 0 218.16 283.5
export CORE_AREA = 0 0.27 218.16 283.5
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 0 0
# Rows stop 1 um short of the partitions' east and west edges. A cell closer to an edge
# takes its net down from M7 onto M6 over the partition, against the partition's supply
# pins on M6 there; with 0.5 um a clock-tree delay buffer 0.65 um from bank group 2's
# east edge shorted to the group's VSS pin.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/grt_repair.tcl

# Routing
#
# As in the partitions, the global route may end over capacity (route_layers.tcl). With
# the 19.5 um channels it ends without overflow. Detailed routing stops after pass 24;
# the first dozen passes take most of its time, and the later ones, with a few markers
# left, seconds each. What it leaves stands in sign-off's routing and drc figures.
# Antenna repair after detailed routing is left out. The partitions' side edges keep a
# strip clear of M2, M4 and M6 (route_layers.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 \
  -allow_congestion -verbose
export DETAILED_ROUTE_TOP_LAYER = M7
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Placement
#
# Timing-driven placement rebuffers nets as it goes and stops (RSZ-2008) on a port net
# whose wire runs over the partitions, where no buffer can stand. The top's own logic is
# registers on both sides of each channel, so wirelength alone places it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/placement.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0

# Clock tree
#
# The partitions' clock pins are leaves whose insertion delay comes from their timing
# views. The repair after the tree reads the SDC again, since the port budgets follow
# the tree.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/clock_wire_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Clock aims for the partitions
#
# The balance aims each partition's clock pin at the mean latency of the top's own
# registers, which is also the reference of the port budgets, plus a set skew (in ps,
# counting the insertion delay of the partition's slow view). The global-route stage and
# the routed ECO then trim each pin to within CLOCK_TRIM_TOLERANCE of its aim
# (flow/common/clock_trim.tcl).
#
# Lane pins +22 ps. The request inputs run from the port, after the outside's 450 ps, over
# about 125 um of wire into the lane's compares and its E0 registers, and these are the
# top's worst paths: with the lane's clk pin 6 ps after the reference the top misses setup
# there by 4 ps. The lane's outputs have 59 ps or more to the ports. Both pins take the
# same aim, so that the lane's paths between its two clocks keep the timing of its
# standalone run.
#
# Bank group pins -22 ps, all four alike. Inside each group the SRAM clock pins lie 65 ps
# after the group's registers, and the project's clock report holds every branch to
# within 50 ps of the mean of all the block's registers. Counted at SS on the routed
# wires, a group's SRAM pins stand about 69 ps later against the block's mean than its
# pin against the top's own registers, since the groups' registers pull the block's mean
# early; so -22 ps puts them near +47 ps, with room for the trim's tolerance and for
# sign-off's extraction. An earlier aim costs the groups' outputs hold: they launch from
# registers that the view clocks up to 84 ps before its mean insertion, into the top's
# return registers, and the hold repair pads them.
export BALANCE_AIM = own_mean
export BALANCE_BRANCH_SKEW = {block u_lane/clk} 22 {block u_lane/clk_stage} 22 \
  {block u_bank_group0/clk} -22 {block u_bank_group1/clk} -22 \
  {block u_bank_group2/clk} -22 {block u_bank_group3/clk} -22
# The stage gate takes its clock from the net of the lane's clk pin, so that the lane's two
# pins share the tree down to there and only their own chains differ
# (flow/common/clock_balance.tcl).
export BALANCE_GATE_TAP = u_gate_stage.u_icg u_lane/clk
# Within 1 ps of the aim. A step between the L and SL flavours of a balance buffer moves
# a pin about 2 ps at SS, and one between R and L up to 13 ps, and the trim combines the
# steps of a pin's whole chain, so that a pin can end within 1 ps; each ps that a group's
# pin stands late moves its SRAM pins about 0.6 ps nearer the clock report's limit.
export CLOCK_TRIM_TOLERANCE = 1

# Hold repair after the tree needs over 3,000 buffers, most of them on partition outputs
# into E3 and E7 and on the scan ports, which the partitions' views clock ahead of the
# top's registers. The resizer's default stops at 20% of the instances (RSZ-0060).
export HOLD_BUFFER_PERCENT = 30

# The routed repair puts one hold cell at each endpoint still under 0 ps of hold after the
# routed ECO's swaps (flow/common/route_repair.tcl).
export ROUTE_REPAIR_HOLD_CELL = BUFx2_ASAP7_75t_R
# and a BUFx4 beside the driver of each net with a pin still over the slew limit
export ROUTE_REPAIR_SLEW_CELL = BUFx4_ASAP7_75t_SL
# The SE pins of these flops have no access point for the router once their old wires
# stand (DRT-1231), and a routed repair anywhere on the top stops there, although their
# nets are not touched; their nets are routed again with the rest.
export ROUTE_REPAIR_ACCESS_PINS = u_request_pipe2.xbar_req_row\[34\]$$_DFFE_PP_/SE \
  u_request_pipe2.xbar_req_data\[268\]$$_DFFE_PP_/SE

# Repair holds each slew to 90% of its limit. Sign-off's extraction reads slews up to
# about 7% over the flow's on the same wires (341 ps at SS where the flow's had met the
# library's 320 ps after repair and the routed ECO).
export SLEW_MARGIN = 10

# Scan chains of the top's own flops: 64 to 85 on clk, 86 and 87 on ring_clk
export SCAN_DOMAINS = clk 64 85 ring_clk 86 87

# The platform gives M8 and M9 no resistance, which stops the final report's drop
# analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# Targets for the floorplan check
export TARGET_ASPECT = 1.3
export TARGET_DIE = 218.16 283.5
export TARGET_PLAIN_CHANNEL = 12
export TARGET_REGISTER_CHANNEL = 19.5
export TARGET_PIN_LAYERS = S {M5 M7} W M4 E M4
export TARGET_SUPPLY_LAYERS = M1 M2 M6 M8
export TARGET_TOP_LAYER = M7
