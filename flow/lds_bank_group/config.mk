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
# Outline from the plan, 99 x 104 um. The core keeps two rows off the south edge, so
# that the bottom rail has room for its vias to the straps and the straps end clear of
# the pin stubs, and 9 nm off the west and east edges, because rails that end exactly
# on the die's edge become supply pins. That leaves 1,832 sites and 383 rows
# (98.928 x 103.41 um). Two rows of eight 8.36 x 42 um SRAMs take the top 84 um and
# 66.88 um of the width, which leaves a band of 19.38 um and four pockets of 8.012 um.
export DIE_AREA = 0 0 99 104
export CORE_AREA = 0.009 0.54 98.991 103.95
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

# Targets for the floorplan check
export TARGET_UTILIZATION = 52
export TARGET_SLVT_PCT = 28
export TARGET_PIN_EDGE = S
export TARGET_PIN_LAYERS = M3 M5
export TARGET_SUPPLY_LAYER = M6
export TARGET_TOP_LAYER = M6
export TARGET_CHAIN_LENGTH = 256
