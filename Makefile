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
	@echo "make signoff     every level from RTL to GDS, the sign-off runs and the own checks"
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
# build/signoff/trf_lane.
signoff-lane: lane-final macro-views
	$(SIGNOFF) run signoff/trf_lane.toml -j $(SIGNOFF_CORES)

signoff-top: top-final signoff-lane macro-views
	$(SIGNOFF) run signoff/trf_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-lane signoff-top
	$(MAKE) scan-shift own-checks handoff
	$(MAKE) fourstate-netlist FOURSTATE_NETLIST_ARGS=--require-flow
