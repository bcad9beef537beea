# Own physical checks

CHECK_FLOW_RESULTS ?= build/flow/results/asap7
CHECK_LANE_RESULTS ?= $(CHECK_FLOW_RESULTS)/trf_lane/base
CHECK_TOP_RESULTS ?= $(CHECK_FLOW_RESULTS)/trf_top/base
CHECK_LANE_SIGNOFF ?= build/signoff/trf_lane
CHECK_TOP_SIGNOFF ?= build/signoff/trf_top
CHECK_STAGES = 3_place 4_cts 5_route 6_final
CHECK_TOOLS = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)
OPENROAD_CHECK = $(CHECK_TOOLS) openroad -exit -no_splash

# Latest database of each level
CHECK_LANE_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_LANE_RESULTS)/$(stage).odb)))
CHECK_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECK_TOP_RESULTS)/$(stage).odb)))

# Netlists and parasitics: sign-off's layout where it has one, else the flow's
# The flow extracts one SPEF, which then serves both corners.
check_spef = $(firstword $(wildcard $(addprefix $(1)/parasitics/,$(addsuffix .spef,$(2)))) $(1)/parasitics/$(firstword $(2)).spef)
ifneq ($(wildcard $(CHECK_LANE_SIGNOFF)/layout/final.v),)
CHECK_LANE_NETLIST ?= $(CHECK_LANE_SIGNOFF)/layout/final.v
CHECK_LANE_SPEF_SLOW ?= $(call check_spef,$(CHECK_LANE_SIGNOFF),SS WC slow)
CHECK_LANE_SPEF_FAST ?= $(call check_spef,$(CHECK_LANE_SIGNOFF),FF BC fast)
else
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_LANE_SPEF_SLOW ?= $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_LANE_SPEF_FAST ?= $(CHECK_LANE_RESULTS)/6_final.spef
endif
ifneq ($(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.v),)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF_SLOW ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),SS WC slow)
CHECK_TOP_SPEF_FAST ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),FF BC fast)
else
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF_SLOW ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_SPEF_FAST ?= $(CHECK_TOP_RESULTS)/6_final.spef
endif

CHECK_FLAT = $(CHECK_TOOLS) TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST)

.PHONY: own-checks own-checks-fail check-flat-timing check-clock check-clock-lane check-clock-top check-vt \
    check-floorplan-figures check-sdc-modes

# Setup and hold of the flat die, both modes at both corners
check-flat-timing:
	$(CHECK_FLAT) TOP_SPEF_SLOW=$(CHECK_TOP_SPEF_SLOW) LANE_SPEF_SLOW=$(CHECK_LANE_SPEF_SLOW) \
	    TOP_SPEF_FAST=$(CHECK_TOP_SPEF_FAST) LANE_SPEF_FAST=$(CHECK_LANE_SPEF_FAST) scripts/checks/flat_timing.sh

# Clock insertion and skew of the flat die at the slow corner
check-clock:
	$(CHECK_FLAT) TOP_SPEF=$(CHECK_TOP_SPEF_SLOW) LANE_SPEF=$(CHECK_LANE_SPEF_SLOW) \
	    sta -no_splash -exit scripts/checks/clock_tree.tcl

# The same for one level's database, with placement estimates, before the die is routed
check-clock-lane:
	CLOCK_DB=$(CHECK_LANE_DB) CHECK_REPORT=check_clock_lane $(OPENROAD_CHECK) scripts/checks/clock_tree.tcl

check-clock-top:
	CLOCK_DB=$(CHECK_TOP_DB) CLOCK_LIBERTY=$(CHECK_LANE_RESULTS)/trf_lane_slow.lib CHECK_REPORT=check_clock_top \
	    $(OPENROAD_CHECK) scripts/checks/clock_tree.tcl

# SLVT share of each level and the die
check-vt:
	LANE_DB=$(CHECK_LANE_DB) TOP_DB=$(CHECK_TOP_DB) $(OPENROAD_CHECK) scripts/checks/vt_share.tcl

# Utilization, channels, strips and outline
check-floorplan-figures:
	LANE_DB=$(CHECK_LANE_DB) TOP_DB=$(CHECK_TOP_DB) LANE_SYNTH_DB=$(CHECK_LANE_RESULTS)/1_synth.odb \
	    TOP_SYNTH_DB=$(CHECK_TOP_RESULTS)/1_synth.odb $(OPENROAD_CHECK) scripts/checks/floorplan_figures.tcl

# Port drivers, clock period and scan enable of each mode, on the synthesis netlists
# Each level's SDC is read as the timing views read it (LANE_VIEW) and as
# sign-off reads it in the func and shift modes.
SDC_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
SDC_TOP_NETLIST ?= $(TOP_PLACED_NETLIST)
SDC_TOP_LIBERTY ?= $(LANE_PLACED_VIEWS)/trf_lane_slow.lib
CHECK_SDC_TOP ?= flow/sdc/trf_top.sdc
check-sdc-modes:
	@out=$${CHECK_OUT:-build/checks}; mkdir -p $$out; failed=0; pids=""; \
	for config in view func shift; do \
	    SDC_LEVEL=trf_lane SDC_CONFIG=$$config SDC_NETLIST=$(SDC_LANE_NETLIST) CHECK_OUT=$$out \
	        CHECK_REPORT=check_sdc_lane_$$config $(CHECK_TOOLS) sta -no_splash -exit scripts/checks/sdc_modes.tcl \
	        > $$out/check_sdc_lane_$$config.log 2>&1 & pids="$$pids $$!"; \
	    SDC_LEVEL=trf_top SDC_CONFIG=$$config SDC_NETLIST=$(SDC_TOP_NETLIST) SDC_FILE=$(CHECK_SDC_TOP) \
	        SDC_LIBERTY=$(SDC_TOP_LIBERTY) CHECK_OUT=$$out CHECK_REPORT=check_sdc_top_$$config \
	        $(CHECK_TOOLS) sta -no_splash -exit scripts/checks/sdc_modes.tcl > $$out/check_sdc_top_$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in lane top; do for config in view func shift; do \
	    report=$$out/check_sdc_$${level}_$$config.txt; \
	    if [ -s $$report ]; then cat $$report; else echo "FAIL no report $$report"; failed=1; fi; \
	done; done > $$out/check_sdc_modes.txt; \
	grep -h "ok   \|FAIL" $$out/check_sdc_modes.txt; \
	if [ $$failed -ne 0 ]; then echo "check-sdc-modes: FAIL"; exit 1; fi; \
	echo "check-sdc-modes: every item passed"

# Every own check, each run even when an earlier one fails
own-checks:
	@failed=""; \
	for check in check-vt check-floorplan-figures check-clock check-flat-timing; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# Each check on a bad input or against a bar that nothing meets, which must fail
# The broken inputs are made under build/checks/bars from the real ones: the
# lane's database given as the top's, a lane netlist that is not there, the
# top's SPEF cut short, and the lane's SPEF without 200 nets.
CHECK_BARS = build/checks/bars
CHECK_BAD_CASES = \
    check-vt:CHECK_SLVT_PCT=1 \
    check-vt:CHECK_TOP_DB=$(CHECK_LANE_DB) \
    check-floorplan-figures:CHECK_CHANNEL_UM=1,CHECK_START_UTILIZATION_PCT=10 \
    check-floorplan-figures:CHECK_TOP_DB=$(CHECK_LANE_DB) \
    check-clock-lane:CHECK_LANE_INSERTION_PS=1,CHECK_SKEW_PS=1 \
    check-clock:CHECK_SKEW_PS=1 \
    check-clock:CHECK_LANE_NETLIST=$(CHECK_BARS)/missing.v \
    check-flat-timing:CHECK_SLACK_PS=5000 \
    check-flat-timing:CHECK_TOP_SPEF_SLOW=$(CHECK_BARS)/cut.spef,CHECK_TOP_SPEF_FAST=$(CHECK_BARS)/cut.spef \
    check-flat-timing:CHECK_LANE_SPEF_SLOW=$(CHECK_BARS)/holes.spef,CHECK_LANE_SPEF_FAST=$(CHECK_BARS)/holes.spef \
    check-sdc-modes:CHECK_SDC_TOP=$(abspath $(CHECK_BARS))/driver.sdc

$(CHECK_BARS)/cut.spef: $(wildcard $(CHECK_TOP_SPEF_SLOW))
	mkdir -p $(@D)
	-head -n 20000 $(CHECK_TOP_SPEF_SLOW) > $@

# The lane's slow SPEF without 200 nets, still readable
$(CHECK_BARS)/holes.spef: $(wildcard $(CHECK_LANE_SPEF_SLOW))
	mkdir -p $(@D)
	$(PYTHON) scripts/checks/spef_holes.py $(CHECK_LANE_SPEF_SLOW) $@ 200

# The top's constraints with a port driver that the timing views would carry
$(CHECK_BARS)/driver.sdc: flow/sdc/trf_top.sdc
	mkdir -p $(@D)
	{ echo 'source $(abspath flow/sdc/trf_top.sdc)'; \
	  echo 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]'; } > $@

own-checks-fail: $(CHECK_BARS)/cut.spef $(CHECK_BARS)/holes.spef $(CHECK_BARS)/driver.sdc
	@mkdir -p $(CHECK_BARS); wrong=""; index=0; \
	for entry in $(CHECK_BAD_CASES); do \
	    index=$$((index + 1)); check=$${entry%%:*}; settings=$$(echo $${entry#*:} | tr , ' '); \
	    echo "own-checks-fail: case $$index, $$check with $$settings"; \
	    if env $$settings CHECK_OUT=$(CHECK_BARS)/$$index $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	        $$check > $(CHECK_BARS)/$$index.log 2>&1; then wrong="$$wrong $$index"; fi; \
	    grep -h "FAIL" $(CHECK_BARS)/$$index/$$(echo $$check | tr - _).txt | sed "s/^/    /"; \
	done; \
	if [ -n "$$wrong" ]; then echo "own-checks-fail: FAIL cases$$wrong passed"; exit 1; fi; \
	echo "own-checks-fail: every case failed as it must, reports in $(CHECK_BARS)"
