include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/lds_lane

export DESIGN_NAME = lds_lane
export DESIGN_NICKNAME = lds_lane

# Design
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  lds_pkg.sv lds_lane_request.sv lds_lane_address.sv lds_lane_conflict.sv \
  lds_lane_permute.sv lds_lane_pass.sv lds_lane_broadcast.sv lds_lane_return.sv lds_lane.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/lds_lane.sdc

# Floorplan
#
# The strip is 35 um tall and 209.952 um wide, the width of the top's rows (3,888
# sites), so that the top's macro placer finds it inside the core. Rows stop short of
# the north and south edges by at least 0.54 um, so that pin stubs and the ends of the
# supply straps stay apart, which leaves 125 rows of 208.224 um. At 31 um the placed
# strip was at 56.7%, and 125 rows bring the same cells to about 50%.
export DIE_AREA = 0 0 209.952 35
export CORE_AREA = 0.864 0.54 209.088 34.29
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Global placement sees a screen at 50% over the south band, the rows within 8.6 um of
# the south edge, and detailed placement no longer does (flow/common/place_screen.tcl).
# The request data, address and return registers sit beside their pins there. Without
# the screen, global placement packs the band's east end (x = 140 to 209 um) to about
# 80% of its area with cells, against a third just north of it, the hold buffers for the
# request inputs then take it to 95%, and detailed routing leaves its markers there; with
# it the east end holds about half its area after global placement and 70% after the
# clock tree, and setup and hold after the tree come out better.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_screen.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_screen_off.tcl
export PLACE_SCREEN_DENSITY = 50
export PLACE_SCREEN_BOXES = {0.864 0.54 209.088 9.18}

# Clock tree
#
# The tree's branches are balanced by script, and the flow's repair after the tree is
# replaced by one that reads the SDC again, since the port budgets follow the tree.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/clock_wire_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Leaves of at most 20 flops within 20 um, as in the bank group. The tree builder's own
# choice (clusters of 30 within 50 um, read from its log) lets one leaf of a gate drive
# registers across 100 um of the strip, whose farthest register then stands over 60 ps
# after the mean of the port registers at SS, with over 100 ps of slew at TT.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20

# The multi-pass flag and req_ready take their clock three buffers late (post_cts.tcl).
# The routed ECO sets those buffers' flavours so that each register stands as late as it
# can within 47 ps after the mean at SS, 3 ps inside sign-off's port skew limit of 50 ps:
# sign-off's extraction puts such a register about 2 ps later than the flow's.
export ECO_SKEW_REGISTERS = u_request/e0_multi_pass$$_SDFF_PN0_ u_request/req_ready$$_SDFF_PN0_
export ECO_SKEW_BUFFERS = flag_skew_*
export ECO_SKEW_LIMIT = 47

# Repair holds each slew to 80% of its limit. Sign-off's extraction reads slews well over
# the flow's estimates on the strip's long nets (up to 389 ps at SS against the library's
# 320 ps, on the scan_out port buffers' inputs and flops' QN, where the flow's repair had
# met the limit). The output ports' drivers see the strip's own wire to the pin (up to
# 43 fF, which the timing view gives as the pin's capacitance) and then the top's; at
# the stock margin the top reads dozens of pins over the limit on nets that lane outputs
# drive.
export SLEW_MARGIN = 20

# Routing
#
# Repair after global routing legalizes only the cells that it adds or resizes.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/grt_repair.tcl

# Detailed routing
#
# The router runs to its pass 20, by which the strip's markers have stopped falling; its
# first passes take most of the time. Antenna repair after detailed routing would route
# the whole strip again for each round; it is left out, and sign-off's antenna check
# reports what remains.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# What the route stage leaves lies at the supply stacks under the M5 strap pairs, where a
# stack's M3 pad takes the tracks beside the strap and the cells below leave a net no
# other track. The via trim narrows the stacks beside the M3 markers, and the clean stage
# then routes the nets of the markers left on their own, with up to ten repair passes
# that work only at the markers (flow/common/route_via_trim.tcl, route_clean.tcl).
export ROUTE_CLEAN_PASSES = 10

# Scan chains by clock port, in proportion to the flops on each (2,427 on clk and 2,643
# on clk_stage at the first synthesis), so that no chain mixes the ungated clock with
# the one behind the top's staging gate.
export SCAN_DOMAINS = clk 0 14 clk_stage 15 31

# Targets for the floorplan check
export TARGET_UTILIZATION = 50
export TARGET_SLVT_PCT = 28
export TARGET_PIN_EDGE = N S
export TARGET_PIN_LAYERS = M3 M5
export TARGET_SUPPLY_LAYER = M6
export TARGET_TOP_LAYER = M6
export TARGET_CHAIN_LENGTH = 256
