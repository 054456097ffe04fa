# Top targets, included from flow/flow.mk

TOP_RESULTS = $(PROJECT_DIR)/build/lds_top/results/asap7
top_orfs = $(call orfs,lds_top) NUM_CORES=4

# Each partition's placed views, one LEF and a Liberty file per corner
LANE_VIEWS ?= $(PROJECT_DIR)/build/lds_lane/results/asap7/lds_lane/base
BANK_GROUP_VIEWS ?= $(PROJECT_DIR)/build/lds_bank_group/results/asap7/lds_bank_group/base

.PHONY: views-top synth-top floorplan-top place-top repair-top cts-top grt-top route-top final-top
.PHONY: pins-top image-top
.PHONY: clean-top

# The flow looks for a block's views under the top's own results, as if it had built the
# block itself. Copies keep the partition's time stamps, so that the top is rebuilt only
# when a view changes.
views-top:
	mkdir -p $(TOP_RESULTS)/lds_top_lds_lane/base $(TOP_RESULTS)/lds_top_lds_bank_group/base
	for view in .lef _typ.lib _slow.lib _fast.lib; do \
	  cp -p $(LANE_VIEWS)/lds_lane$$view $(TOP_RESULTS)/lds_top_lds_lane/base/ || exit 1; \
	  cp -p $(BANK_GROUP_VIEWS)/lds_bank_group$$view $(TOP_RESULTS)/lds_top_lds_bank_group/base/ || exit 1; \
	done

synth-top: views-top
	$(top_orfs) synth

floorplan-top: views-top
	$(top_orfs) floorplan

place-top: views-top
	$(top_orfs) place

# Setup repair on the placed top, the flow's optional step after detailed placement
repair-top: views-top
	$(top_orfs) place_repair_timing

cts-top: views-top
	$(top_orfs) cts

# Global routing follows the clock tree, as in the flow.
grt-top: views-top
	$(top_orfs) grt

route-top: views-top
	$(top_orfs) route

final-top: views-top
	$(top_orfs) finish

pins-top:
	$(top_orfs) PIN_DENSITY_DB=3_place.odb \
	  PIN_DENSITY_REPORT=$(PROJECT_DIR)/build/lds_top/reports/asap7/lds_top/base/pin_density.txt \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/lds_lane/pin_density.tcl RUN_LOG_NAME_STEM=pin_density run

# Picture of the placed top, build/lds_top/placed.png
image-top:
	$(top_orfs) run RUN_LOG_NAME_STEM=layout_image \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/layout_image.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_top)/3_place.odb) \
	  IMAGE_BOXES=$(PROJECT_DIR)/build/lds_top/placed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_top/placed_boxes.txt $(PROJECT_DIR)/build/lds_top/placed.png

clean-top:
	rm -rf $(PROJECT_DIR)/build/lds_top
