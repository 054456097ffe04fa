# Settings shared by every level, included from each level's config.mk

COMMON_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)

export PLATFORM = asap7

# Corners
#
# Synthesis maps at the slow corner (the platform's default is the fast one). Placement
# and repair time both corners, with the SRAM's single typical view in each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt plan
#
# LVT comes first, so flops, clock buffers and tie cells are LVT. RVT is loaded for the
# clock gate cell that the wrappers and the synthesis gates use, and ABC maps to LVT and
# RVT. SLVT is left to repair, and the floorplan check holds it to 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
#
# The stock adder map and ABC's fast pre-map give slow logic on ASAP7, so both are off
# and the final ABC run maps for delay against the slow corner.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# The flow would take ABC's target from the first period in the SDC, which is the shift
# clock's in these files.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Placement
#
# Chains are stitched once the cells have places. The flow stops after detailed placement
# on the checks that CI needs, which read the level's own SDC again.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/flow_checks.tcl
export PROJECT_SDC = $(SDC_FILE)

# Hold repair keeps 10 ps in hand, since a block's hold reads a few ps worse in flat
# timing than alone.
export HOLD_SLACK_MARGIN = 10
