include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/lds_bank_group

export DESIGN_NAME = lds_bank_group

# Design
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  lds_pkg.sv lds_clock_gate.sv lds_sram.sv lds_bank.sv lds_return_select.sv lds_bank_group.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/lds_bank_group.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
#
# Outline 99 x 102.5 um. The core keeps two rows off the south edge, so that the bottom
# rail has room for its vias to the straps and the straps end clear of the pin stubs,
# and 9 nm off the west and east edges, because rails that end exactly on the die's
# edge become supply pins. Whole rows end 0.17 um below the north edge. That leaves
# 1,832 sites and 377 rows (98.928 x 101.79 um). Two rows of eight 8.36 x 42 um SRAMs
# take the top 84 um and 66.88 um of the width, which leaves a band of about 17.7 um
# and four pockets of 8.012 um.
export DIE_AREA = 0 0 99 102.5
export CORE_AREA = 0.009 0.54 98.991 102.33
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/keep.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(LEVEL_DIR)/taps.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Clock tree
#
# Leaves of at most 20 flops within 20 um. The tree builder's own choice (30 flops within
# 50 um) left the flops 20 ps later and the gated E4 data registers 45 ps later. The SRAM
# clock gates are resized, taken off the root net before the tree is built and hung on
# the register tree after it, and registers that the tree builder clocked from a net of
# an upper level move to the nearest leaf (flow/common/clock_leaf_taps.tcl). Timing
# repair waits until the constraints are read again with the tree built.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/clock_wire_rc.tcl
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(LEVEL_DIR)/sram_clock_gates.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/sram_clock_taps.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair holds each slew to 80% of its limit. On the fifth pass sign-off's extraction read
# 18 pins over the library's limit at SS, 27 at TT and 44 at FF (worst 0.353 ns), where
# the flow's repair had met it on its estimates.
export SLEW_MARGIN = 20

# Port registers more than 46 ps before the mean at SS get a slower leaf buffer in the
# routed ECO (flow/common/route_eco.tcl), 4 ps inside sign-off's 50 ps for its extraction.
export ECO_EARLY_LIMIT = 46

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/grt_repair.tcl

# Routing
#
# The global route may end over capacity (8 over on an earlier pass, a column of the band
# at x = 43.5 um) and is let through to detailed routing, which has markers to clear in
# the same band anyway (route_layers.tcl gives every global route of the stage the same
# permission). Detailed routing ran to pass 10 until the sixth pass, which left 276
# markers, still falling (451 after pass 9); it now runs to pass 20, about an hour at 7
# threads on the sixth pass's build machine. What it leaves stands in sign-off's drc
# figures. Antenna repair after detailed routing would route the whole block again for
# each round; it is left out, and sign-off's antenna check reports what remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Views
#
# The typical corner is read only for the top's typical timing view.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Targets for the floorplan check
export TARGET_UTILIZATION = 52
export TARGET_SLVT_PCT = 28
export TARGET_PIN_EDGE = S
export TARGET_PIN_LAYERS = M3 M5
export TARGET_SUPPLY_LAYER = M6
export TARGET_TOP_LAYER = M6
export TARGET_CHAIN_LENGTH = 256
