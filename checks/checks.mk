# The project's own checks beside signoff, from the project's root:
#   make four-state [NETLIST="top.v lane.v group.v"]
#   make scan-shift LEVEL=lds_lane [ODB=build/lds_lane/.../3_6_place_repair_timing.odb | NETLIST=...]

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS_OUT = build/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad

.PHONY: checks four-state four-state-bad scan-shift scan-shift-bad

checks: four-state four-state-bad scan-shift-bad
	for level in lds_bank_group lds_lane lds_top; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) scan-shift LEVEL=$$level || exit 1; \
	done

# Four-state reset run
#
# A netlist stands in for the RTL of the modules that it defines, so partitions'
# netlists can also run under the top's RTL.
four-state:
	$(CHECKS_PYTHON) checks/four_state.py --out $(CHECKS_OUT)/four_state$(if $(NETLIST),_netlist) \
	  $(if $(NETLIST),--netlist $(NETLIST))

four-state-bad:
	mkdir -p $(CHECKS_OUT)
	for fault in lane_reset ret_valid; do \
	  if $(CHECKS_PYTHON) checks/four_state.py --fault $$fault --out $(CHECKS_OUT)/four_state_$$fault \
	      > $(CHECKS_OUT)/four_state_$$fault.log 2>&1; then \
	    echo "the four-state run passed with the fault $$fault"; exit 1; \
	  fi; \
	  grep -m 2 "FOUR-STATE ERROR" $(CHECKS_OUT)/four_state_$$fault.log || exit 1; \
	done

# Netlists of placed databases
#
# The database is copied first, since the flow may be writing it again.
define write_netlist
mkdir -p $(@D)
cp $< $(@:.v=.odb)
CHECK_ODB=$(@:.v=.odb) CHECK_NETLIST=$@ timeout 600 \
  $(CHECKS_OPENROAD) -no_init -exit -threads 4 checks/write_netlist.tcl > $(@:.v=.log) 2>&1
endef

define placed_netlist
$(CHECKS_OUT)/$(1)/placed.v: build/$(1)/results/asap7/$(1)/base/3_place.odb
	$$(write_netlist)
endef
$(foreach level,lds_bank_group lds_lane lds_top,$(eval $(call placed_netlist,$(level))))

ifneq ($(ODB),)
$(CHECKS_OUT)/$(LEVEL)/$(basename $(notdir $(ODB))).v: $(ODB)
	$(write_netlist)
endif

# Scan shift through every chain of a level. The top's chains run through the
# partitions' netlists.
scan_level_netlist = $(CHECKS_OUT)/$(LEVEL)/$(if $(ODB),$(basename $(notdir $(ODB))),placed).v
scan_block_netlists = $(if $(filter lds_top,$(LEVEL)),$(CHECKS_OUT)/lds_bank_group/placed.v $(CHECKS_OUT)/lds_lane/placed.v)
scan_netlists = $(or $(NETLIST),$(scan_level_netlist) $(scan_block_netlists))

scan-shift: $(if $(NETLIST),,$(scan_netlists))
	@test -n "$(LEVEL)" || { echo "scan-shift needs LEVEL"; exit 1; }
	$(CHECKS_PYTHON) checks/scan_shift.py --level $(LEVEL) --netlist $(scan_netlists) \
	  --out $(CHECKS_OUT)/scan_$(LEVEL)$(if $(ODB),_$(basename $(notdir $(ODB))))

scan-shift-bad: $(CHECKS_OUT)/lds_bank_group/placed.v
	mkdir -p $(CHECKS_OUT)/scan_bad
	for fault in cut-link hold-enable; do \
	  $(CHECKS_PYTHON) checks/break_netlist.py --$$fault --netlist $< \
	    --out $(CHECKS_OUT)/scan_bad/$$fault.v || exit 1; \
	  if $(CHECKS_PYTHON) checks/scan_shift.py --level lds_bank_group --netlist $(CHECKS_OUT)/scan_bad/$$fault.v \
	      --out $(CHECKS_OUT)/scan_bad/$$fault > $(CHECKS_OUT)/scan_bad/$$fault.log 2>&1; then \
	    echo "the scan shift run passed with the fault $$fault"; exit 1; \
	  fi; \
	  grep -m 3 "SCAN-SHIFT ERROR" $(CHECKS_OUT)/scan_bad/$$fault.log || exit 1; \
	done
