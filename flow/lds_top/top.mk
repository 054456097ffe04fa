# Top targets, included from flow/flow.mk

TOP_RESULTS = $(PROJECT_DIR)/build/lds_top/results/asap7
# 8 threads at every stage: the top is built after the partitions, beside their sign-off
# runs only.
top_orfs = $(call orfs,lds_top) NUM_CORES=8

# Each partition's placed views, one LEF and a Liberty file per corner
LANE_VIEWS ?= $(PROJECT_DIR)/build/lds_lane/results/asap7/lds_lane/base
BANK_GROUP_VIEWS ?= $(PROJECT_DIR)/build/lds_bank_group/results/asap7/lds_bank_group/base

.PHONY: views-top synth-top floorplan-top place-top repair-top cts-top grt-top route-top eco-top final-top
.PHONY: pins-top image-top image-routed-top check-top bump-sources-top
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
	for level in lds_lane lds_bank_group; do \
	  views=$$(if [ $$level = lds_lane ]; then echo $(LANE_VIEWS); else echo $(BANK_GROUP_VIEWS); fi); \
	  if [ -f $$views/6_final.gds ]; then \
	    cp -p $$views/6_final.gds $(TOP_RESULTS)/lds_top_$$level/base/ || exit 1; \
	  fi; \
	done

# Trial views, written from each partition's clock-tree database, so that the top can be
# placed before the partitions are routed. Their wires are estimated, so timing read
# through them is an estimate, and the top's final run reads the routed views instead.
# Each corner is written in a session of its own.
TRIAL_VIEWS = $(PROJECT_DIR)/build/trial_views
LANE_TRIAL_SOURCE ?= $(PROJECT_DIR)/build/lds_lane/results/asap7/lds_lane/base
BANK_GROUP_TRIAL_SOURCE ?= $(PROJECT_DIR)/build/lds_bank_group/results/asap7/lds_bank_group/base
.PHONY: trial-views
trial-views:
	for level in lds_lane lds_bank_group; do \
	  source=$$(if [ $$level = lds_lane ]; then echo $(LANE_TRIAL_SOURCE); \
	    else echo $(BANK_GROUP_TRIAL_SOURCE); fi); \
	  target=$(TRIAL_VIEWS)/$$level/results/asap7/$$level/base; \
	  mkdir -p $$target || exit 1; \
	  cp -p $$source/4_cts.odb $$source/4_cts.sdc $$target/ || exit 1; \
	  for corner in slow fast typ; do \
	    $(call orfs,$$level) WORK_HOME=$(TRIAL_VIEWS)/$$level TIMING_VIEW=1 \
	      ABSTRACT_SOURCE=4_cts CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	      do-generate_abstract || exit 1; \
	  done; \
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

# The routed repair follows the timing ECO: a cell at each hold endpoint that the swaps
# could not mend (ROUTE_REPAIR_HOLD_CELL), one beside the driver of each net with a pin
# over the slew limit (ROUTE_REPAIR_SLEW_CELL), and the nets it touches routed again.
eco-top: route-top
	$(top_orfs) $(route_eco)
	$(top_orfs) $(route_eco_apply)
	$(top_orfs) $(route_repair_spef)
	$(top_orfs) $(route_repair)

final-top: eco-top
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

# Picture of the routed top, build/lds_top/routed.png
image-routed-top:
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/routed_boxes.py \
	  $(or $(ROUTED_GDS),$(call results,lds_top)/6_final.gds) $(PROJECT_DIR)/build/lds_top/routed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_top/routed_boxes.txt $(PROJECT_DIR)/build/lds_top/routed.png

clean-top:
	rm -rf $(PROJECT_DIR)/build/lds_top

# Floorplan check of the placed top, in one thread
check-top:
	$(top_orfs) NUM_CORES=1 run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/lds_top/check_floorplan.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_top)/3_place.odb)

# Power bumps as sign-off's IR sources, printed for the [power] table of
# signoff/lds_top.toml
bump-sources-top:
	SOURCE_ODB=$(or $(SOURCE_ODB),$(call results,lds_top)/2_floorplan.odb) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/lds_top/bump_sources.tcl
