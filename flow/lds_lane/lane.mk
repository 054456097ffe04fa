# Lane partition targets, included from flow/flow.mk

LANE_REPORTS = $(PROJECT_DIR)/build/lds_lane/reports/asap7/lds_lane/base
lane_orfs = $(call orfs,lds_lane) NUM_CORES=4

.PHONY: synth-lane floorplan-lane place-lane repair-lane cts-lane grt-lane route-lane eco-lane final-lane
.PHONY: route-repair-lane
.PHONY: pins-lane utilization-lane
.PHONY: check-lane image-lane image-routed-lane
.PHONY: abstract-lane clean-lane

synth-lane:
	$(lane_orfs) synth

floorplan-lane:
	$(lane_orfs) floorplan

place-lane:
	$(lane_orfs) place

# Setup repair on the placed strip, the flow's optional step after detailed placement
repair-lane:
	$(lane_orfs) place_repair_timing

# The strip's clock tree, for views whose clock insertion the top can balance against
cts-lane:
	$(lane_orfs) cts

# Global routing, for congestion at the pins
grt-lane:
	$(lane_orfs) grt

# Detailed routing (8 threads, beside the bank group's 7), then fill and the GDS
route-lane:
	$(lane_orfs) NUM_CORES=8 route

# The supply stacks narrowed beside the route stage's last M3 markers, then the nets of
# the markers left routed again on their own (flow/common/route_via_trim.tcl and
# route_clean.tcl), before the timing ECO reads the wires
route_via_trim = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_via_trim.tcl \
  RUN_LOG_NAME_STEM=5_3_route_via_trim
route_clean = run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/route_clean.tcl RUN_LOG_NAME_STEM=5_3_route_clean

eco-lane: route-lane
	$(lane_orfs) $(route_via_trim)
	$(lane_orfs) NUM_CORES=8 $(route_clean)
	$(lane_orfs) $(route_eco)
	$(lane_orfs) $(route_eco_apply)

final-lane: eco-lane
	$(lane_orfs) finish

# The routed repair by hand, on the ECO's database; not part of the lane's flow (see
# flow/flow.mk)
route-repair-lane:
	$(lane_orfs) $(route_repair_spef)
	$(lane_orfs) NUM_CORES=8 $(route_repair)

pins-lane:
	$(lane_orfs) PIN_DENSITY_DB=3_place.odb PIN_DENSITY_REPORT=$(LANE_REPORTS)/pin_density.txt \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/lds_lane/pin_density.tcl RUN_LOG_NAME_STEM=pin_density run

utilization-lane:
	$(lane_orfs) run RUN_LOG_NAME_STEM=utilization \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/utilization.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_lane)/3_place.odb)

check-lane:
	$(lane_orfs) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_floorplan.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_lane)/3_place.odb)

# Picture of the placed strip, build/lds_lane/placed.png
image-lane:
	$(lane_orfs) run RUN_LOG_NAME_STEM=layout_image \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/layout_image.tcl \
	  PLACED_ODB=$(or $(PLACED_ODB),$(call results,lds_lane)/3_place.odb) \
	  IMAGE_BOXES=$(PROJECT_DIR)/build/lds_lane/placed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_lane/placed_boxes.txt $(PROJECT_DIR)/build/lds_lane/placed.png

# Picture of the routed strip, build/lds_lane/routed.png
image-routed-lane:
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/routed_boxes.py \
	  $(or $(ROUTED_GDS),$(call results,lds_lane)/6_final.gds) $(PROJECT_DIR)/build/lds_lane/routed_boxes.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/layout_image.py \
	  $(PROJECT_DIR)/build/lds_lane/routed_boxes.txt $(PROJECT_DIR)/build/lds_lane/routed.png

# The top reads the routed strip through one LEF and a Liberty view per corner, each
# written in a session of its own, since with both corners loaded the fast view gets the
# slow corner's clock-to-output.
lane_views = $(lane_orfs) run TIMING_VIEW=1 VIEW_SOURCE=6_final \
  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl

abstract-lane:
	$(lane_views) RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(lane_views) RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	$(lane_views) RUN_LOG_NAME_STEM=views_typ CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)'

clean-lane:
	rm -rf $(PROJECT_DIR)/build/lds_lane
