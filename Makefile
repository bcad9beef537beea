# Madrone-TRF build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

-include model/cases.mk
-include model/murphi/murphi.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/fourstate/fourstate.mk
-include scripts/checks/checks.mk

.PHONY: help ci function function-lane function-top early early-lane early-top floorplan-check sdc-modes signoff signoff-lane \
    signoff-top unit macro-views

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make function    testbenches of both levels through signoff (lock, design, bench, coverage, mutants)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model       protocol models (rumur, outside CI)"
	@echo "make lane-place  lane through global placement; lane-cts, lane-route, lane-final likewise"
	@echo "make top-final   top to GDS, after the lane; top-place, top-cts, top-route likewise"
	@echo "make signoff     every level from RTL to GDS, both sign-off runs, scan shift, own checks, hand-off and four-state netlist runs"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

# Function checks of both levels
function: function-lane function-top

function-lane: macro-views
	$(SIGNOFF) run signoff/trf_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/trf_lane.function

function-top: macro-views
	$(SIGNOFF) run signoff/trf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/trf_top.function

# Memory views for sign-off
# Run-time copies of the kit's memory Liberty without its power tables, so
# that sign-off counts each memory at the specification's power.
MACRO_VIEWS = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
macro-views:
	$(PYTHON) scripts/macro_liberty.py build/macros $(MACRO_VIEWS)

# Own unit tests of the test logic
unit:
	tests/unit/run_mbist.sh
	tests/unit/run_tap.sh

# Constraints and taps before routing
# The top's netlist and the lane's timing views both come from the placed lane.
early: early-lane early-top

early-lane: lane-place macro-views
	$(SIGNOFF) run signoff/trf_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_RESULTS)/3_place.odb --out build/signoff/trf_lane.early

early-top: top-synth-placed macro-views
	$(SIGNOFF) run signoff/trf_top.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED_NETLIST) -D lane_views=$(LANE_PLACED_VIEWS) \
	    --out build/signoff/trf_top.early

# Floorplan and scan targets on the placed lane
floorplan-check: lane-place
	FLOORPLAN_DB=$(LANE_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

# The constraints of each mode on the synthesis netlists
sdc-modes: lane-synth top-synth-placed macro-views
	$(MAKE) --no-print-directory check-sdc-modes

ci: model-test function lane-place floorplan-check early sdc-modes

# Whole sign-off, every level
# The top's run needs the lane's whole run, on the same GDS and RTL, in
# build/signoff/trf_lane, and bump sources that match the final top's grid
# (make check-bumps). SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LANE_RUN = $(SIGNOFF) run signoff/trf_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
SIGNOFF_TOP_RUN = $(SIGNOFF) run signoff/trf_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-lane: lane-final macro-views
	$(SIGNOFF_LANE_RUN)

signoff-top: top-final signoff-lane macro-views check-bumps
	$(SIGNOFF_TOP_RUN)

# Every part of the sign-off, each run even when another fails
# Each part keeps its exit status in build/signoff/status/PART, and the
# target fails unless every part ended with 0. Under make -j2 the lane's
# sign-off runs beside the top's route. The top's sign-off waits for the
# lane's run to have ended, whatever its verdict, since the top's levels
# check reads that verdict, and runs only with bump sources that match the
# final top's grid.
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_PARTS = signoff-lane-run check-bumps-run signoff-top-run scan-shift-run own-checks-run handoff-run \
    fourstate-netlist-run
.PHONY: $(SIGNOFF_PARTS)
define signoff_part
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$@; echo "signoff: $@ begins"; \
	{ $(1); }; status=$$?; echo $$status > $(SIGNOFF_STATUS)/$@; echo "signoff: $@ ended with $$status"
endef
signoff_ok = test "$$(cat $(SIGNOFF_STATUS)/$(1) 2>/dev/null)" = 0

signoff-lane-run: lane-final macro-views
	$(call signoff_part,$(SIGNOFF_LANE_RUN))

check-bumps-run: top-final
	$(call signoff_part,$(MAKE) --no-print-directory check-bumps)

signoff-top-run: top-final macro-views signoff-lane-run check-bumps-run
	$(call signoff_part,{ $(call signoff_ok,check-bumps-run) || { echo "signoff-top-run: not run as the bump sources differ"; false; }; } \
	    && $(SIGNOFF_TOP_RUN))

scan-shift-run: top-final
	$(call signoff_part,$(MAKE) --no-print-directory scan-shift)

own-checks-run: signoff-lane-run signoff-top-run
	$(call signoff_part,$(MAKE) --no-print-directory own-checks)

handoff-run: top-final
	$(call signoff_part,$(MAKE) --no-print-directory handoff)

fourstate-netlist-run: top-final
	$(call signoff_part,$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST_ARGS=--require-flow)

signoff: $(SIGNOFF_PARTS)
	@failed=""; for part in $(SIGNOFF_PARTS); do $(call signoff_ok,$$part) || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed (exit status in $(SIGNOFF_STATUS))"; exit 1; fi; \
	echo "signoff: every part passed"
