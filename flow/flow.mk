# Place and route of each level with OpenROAD-flow-scripts, from the project's root:
#   make -f flow/flow.mk place-bank-group

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NUM_CORES ?= 4

# The platform sets its own list and would drop an addition from a config file.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the swap to SDFH.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base

# Bank group
.PHONY: synth-bank-group floorplan-bank-group place-bank-group
.PHONY: utilization-bank-group check-bank-group image-bank-group clean-bank-group

synth-bank-group:
	$(call orfs,lds_bank_group) synth

floorplan-bank-group:
	$(call orfs,lds_bank_group) floorplan

place-bank-group:
	$(call orfs,lds_bank_group) place

utilization-bank-group:
	$(call orfs,lds_bank_group) run RUN_LOG_NAME_STEM=utilization \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/utilization.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_bank_group)/3_place.odb)

check-bank-group:
	$(call orfs,lds_bank_group) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_floorplan.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_bank_group)/3_place.odb) \
	  PENDING_FILE=$(PROJECT_DIR)/signoff/pending

# Picture of the placed block, build/lds_bank_group/placed.png
image-bank-group:
	$(call orfs,lds_bank_group) run RUN_LOG_NAME_STEM=layout_image \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/layout_image.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_bank_group)/3_place.odb) \
	  IMAGE_BOXES=$(PROJECT_DIR)/build/lds_bank_group/placed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_bank_group/placed_boxes.txt $(PROJECT_DIR)/build/lds_bank_group/placed.png

clean-bank-group:
	rm -rf $(PROJECT_DIR)/build/lds_bank_group

# CI: the flow through placement, which stops on its own checks, then the floorplan check
.PHONY: ci-bank-group
ci-bank-group: place-bank-group
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk check-bank-group

# Other levels' targets
include $(wildcard $(PROJECT_DIR)/flow/lds_lane/lane.mk $(PROJECT_DIR)/flow/lds_top/top.mk)
