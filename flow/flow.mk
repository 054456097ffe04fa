# Place and route of each level with OpenROAD-flow-scripts, from the project's root:
#   make -f flow/flow.mk place-bank-group

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NUM_CORES ?= 4

# The platform sets its own list and would drop an addition from a config file.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the swap to SDFH.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own makefile is serial: under make -j its side files (2_1_floorplan.sdc and
# the like) have no rule of their own, so each call runs with -j1.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base

# Bank group
.PHONY: synth-bank-group floorplan-bank-group place-bank-group cts-bank-group
.PHONY: grt-bank-group route-bank-group eco-bank-group final-bank-group views-bank-group
.PHONY: utilization-bank-group check-bank-group image-bank-group image-routed-bank-group
.PHONY: clean-bank-group

synth-bank-group:
	$(call orfs,lds_bank_group) synth

floorplan-bank-group:
	$(call orfs,lds_bank_group) floorplan

place-bank-group:
	$(call orfs,lds_bank_group) place

# From the clock tree on, hold repair may use the kit's delay cells (HB1xp67 to HB4xp67),
# which the platform's *xp* pattern bars along with every cell of fractional drive. One
# delay cell takes the place of three or four buffers.
bank_group_late = $(call orfs,lds_bank_group) DONT_USE_CELLS='$(subst *xp*_ASAP7*,*xp2_ASAP7* \
  *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67_* INVxp67_* NAND2xp67_* \
  NOR2xp67_* OAI31xp67_*,$(DONT_USE_CELLS))'

# Synthesis and placement are built first with the stock list. Reached through the later
# stages' list, synthesis mapped 1,209 buffers to HB1xp67 and port buffering took HB3xp67
# for every port.
cts-bank-group: place-bank-group
	$(bank_group_late) cts

grt-bank-group: place-bank-group
	$(bank_group_late) grt

# Detailed routing is the one step that takes 7 threads, beside the lane's 8.
route-bank-group: grt-bank-group
	$(bank_group_late) NUM_CORES=7 route

# Threshold-voltage swaps on failing setup paths of the routed database, and slower ones on
# paths under the hold margin, which change no wire. The first session finds them on an extraction and lists them, the second makes
# them on a fresh copy, since the extraction drops the router's patches.
route_eco = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
route_eco_apply = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_eco_apply.tcl \
  RUN_LOG_NAME_STEM=5_4_route_eco_apply

# The routed repair (flow/common/route_repair.tcl, after route_repair_spef.tcl): buffers
# for pins still over the slew limit, a hold cell at endpoints that the swaps could not
# mend, and the last markers' nets routed again. The top runs it after its timing ECO, for
# hold and slew (flow/lds_top/top.mk); the partitions do not. On the twelfth pass, in the bank group its 22 slew pins took 124 new or resized
# cells and 226 nets to route again, and the detailed route stopped in its third iteration
# on a pin that had lost its access point beside the new cells (DRT-1231,
# ret_bank2[5]/SE); in the lane, routing the six nets of its five markers again left 172,
# 152, 146, 39 and 35 markers after iterations 0 to 4, at 4 to 10 minutes each, and was
# stopped.
route_repair_spef = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_repair_spef.tcl \
  RUN_LOG_NAME_STEM=5_5_route_repair_spef
route_repair = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_repair.tcl \
  RUN_LOG_NAME_STEM=5_5_route_repair

eco-bank-group: route-bank-group
	$(bank_group_late) $(route_eco)
	$(bank_group_late) $(route_eco_apply)

final-bank-group: eco-bank-group
	$(bank_group_late) finish

# The top's views of the routed block: the abstract and a Liberty view of each corner, each
# in a session of its own
bank_group_views = $(call orfs,lds_bank_group) run TIMING_VIEW=1 VIEW_SOURCE=6_final \
  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl

views-bank-group: final-bank-group
	$(bank_group_views) RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(bank_group_views) RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	$(bank_group_views) RUN_LOG_NAME_STEM=views_typ CORNERS=typ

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

# Picture of the routed block, build/lds_bank_group/routed.png
image-routed-bank-group:
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/routed_boxes.py \
	  $(or $(ROUTED_GDS),$(call results,lds_bank_group)/6_final.gds) \
	  $(PROJECT_DIR)/build/lds_bank_group/routed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_bank_group/routed_boxes.txt $(PROJECT_DIR)/build/lds_bank_group/routed.png

clean-bank-group:
	rm -rf $(PROJECT_DIR)/build/lds_bank_group

# CI: the flow through placement, which stops on its own checks, then the floorplan check
.PHONY: ci-bank-group
ci-bank-group: place-bank-group
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk check-bank-group

# Other levels' targets
include $(wildcard $(PROJECT_DIR)/flow/lds_lane/lane.mk $(PROJECT_DIR)/flow/lds_top/top.mk)
