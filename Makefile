# LDS build and checks, from the project's root

LEVELS = lds_bank_group lds_lane lds_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
PYTHON ?= python3

include flow/flow.mk
include checks/checks.mk

.PHONY: ci bench bench-extra coverage mutants early cases model docs clean signoff

# What CI runs on every landing
ci: bench bench-extra coverage mutants place-bank-group check-floorplan early

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench \
	    --out build/signoff/$$level.bench || exit 1; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage \
	    --out build/signoff/$$level.coverage || exit 1; \
	done

# Bench runs outside sign-off: revision b0 emulated by force, and the request checks
# seen to stop a run that breaks the permute rule
bench-extra:
	tb/extra_runs.sh build/tb_extra

mutants:
	$(SIGNOFF) run signoff/lds_top.toml --only mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/lds_top.mutants

# Test cases come from the reference model.
cases:
	$(PYTHON) ref/lds_cases.py --out tests/cases

model:
	$(MAKE) -C formal/murphi

# index.rst holds a Sphinx toctree, which plain docutils can't read.
docs:
	mkdir -p build/doc
	for page in $(filter-out doc/index.rst,$(wildcard doc/*.rst)); do \
	  $(PYTHON) -m docutils --halt=warning $$page build/doc/$$(basename $$page .rst).html || exit 1; \
	done

clean:
	rm -rf build/*

# A netlist of the top with the partitions as black boxes, for 'signoff --early' where
# the partitions' views are not built
TOP_EARLY_FILES = $(addprefix $(CURDIR)/rtl/, lds_pkg.sv lds_sync.sv lds_clock_gate.sv lds_sram.sv \
  lds_bank.sv lds_return_select.sv lds_bank_group.sv lds_lane_request.sv lds_lane_conflict.sv \
  lds_lane_address.sv lds_lane_pass.sv lds_lane_permute.sv lds_lane_broadcast.sv \
  lds_lane_return.sv lds_lane.sv lds_clock_control.sv lds_request_pipe.sv lds_return_pipe.sv \
  lds_event_counters.sv lds_ring_node.sv lds_top.sv)

.PHONY: synth-top-early
synth-top-early:
	$(call orfs,lds_top) WORK_HOME=$(CURDIR)/build/lds_top_early BLOCKS= \
	  VERILOG_FILES='$(TOP_EARLY_FILES)' SYNTH_BLACKBOXES='lds_lane lds_bank_group' \
	  ADDITIONAL_LIBS='$$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib' \
	  $(CURDIR)/build/lds_top_early/results/asap7/lds_top/base/1_2_yosys.v

# The floorplan check must fail on a placed database held to a wrong pin edge.
.PHONY: check-bank-group-bad
check-bank-group-bad:
	if $(MAKE) --no-print-directory -f flow/flow.mk check-bank-group TARGET_PIN_EDGE=N \
	  > build/check_bank_group_bad.log 2>&1; then \
	  echo "the floorplan check passed pins held to the north edge"; exit 1; fi
	grep -m 3 "off the N edge" build/check_bank_group_bad.log

# Every level from the checkout to GDS, the partitions' views for the top, sign-off of
# every level and the project's own checks. It takes hours and runs outside CI, as
# make -j3 signoff: the two partitions are built side by side (7 and 8 threads at their
# detailed routes), and each partition's sign-off runs beside the top's build. Each
# level's verdict goes to build/signoff/LEVEL.status, so that one failing level stops
# no other, and the target fails if any did.
.PHONY: build-bank-group build-lane build-top signoff-bank-group signoff-lane signoff-top
build-bank-group:
	$(MAKE) --no-print-directory -f flow/flow.mk views-bank-group

build-lane:
	$(MAKE) --no-print-directory -f flow/flow.mk final-lane
	$(MAKE) --no-print-directory -f flow/flow.mk abstract-lane

build-top: build-bank-group build-lane
	$(MAKE) --no-print-directory -f flow/flow.mk final-top

signoff_level = mkdir -p build/signoff; \
  $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1); \
  echo $$? > build/signoff/$(1).status

signoff-bank-group: build-bank-group
	$(call signoff_level,lds_bank_group)

signoff-lane: build-lane
	$(call signoff_level,lds_lane)

# The top's run reads the partitions' reports (levels, power, ir), so it follows their
# runs: a partition's run empties its folder first, and beside it the top counted the
# lane with no current.
signoff-top: build-top signoff-bank-group signoff-lane
	$(call signoff_level,lds_top)

signoff: signoff-bank-group signoff-lane signoff-top
	status=0; \
	for level in $(LEVELS); do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory checks scan-shift-final clock-report flat-timing || status=1; \
	exit $$status

# The top's floorplan check must fail on a placed database held to a 10 um plain channel.
.PHONY: check-top-bad
check-top-bad:
	if $(MAKE) --no-print-directory -f flow/flow.mk check-top TARGET_PLAIN_CHANNEL=10 \
	  > build/check_top_bad.log 2>&1; then \
	  echo "the top's floorplan check passed a plain channel held to 10 um"; exit 1; fi
	grep -m 2 "plain channel between .* over 10 um" build/check_top_bad.log
