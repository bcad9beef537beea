# ORFS stages of the lane and the top

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
TRF_RTL ?= rtl

# The platform assigns DONT_USE_CELLS after the design's settings, so the
# whole list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's steps must run one after another, even under make -j.
FLOW_CORES ?= 8
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) TRF_ROOT=. TRF_RTL=$(TRF_RTL) \
    NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
LANE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/top/config.mk
LANE_RESULTS = $(FLOW_WORK)/results/asap7/trf_lane/$(FLOW_VARIANT)

# Inputs whose content decides each stage
FLOW_RTL = $(sort $(wildcard $(TRF_RTL)/*.sv))
# The lane's synthesis reads every file but keeps only the lane's modules
LANE_RTL = $(sort $(wildcard $(TRF_RTL)/trf_lane*.sv) $(addprefix $(TRF_RTL)/,trf_clock_gate.sv trf_mbist_march.sv \
    trf_sram_sp256x128.sv trf_sram_rf128x64.sv))
LANE_SYNTH_INPUTS = $(LANE_RTL) flow/lane/config.mk flow/sdc/trf_lane.sdc
LANE_FLOORPLAN_INPUTS = flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/common/scan_swap.tcl flow/common/unscanned.tcl
LANE_PLACE_INPUTS = flow/lane/config.mk flow/common/scan_stitch.tcl
LANE_CTS_INPUTS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/lane/config.mk
LANE_ROUTE_INPUTS = flow/lane/config.mk flow/lane/pre_detail_route.tcl
LANE_FINAL_INPUTS = flow/lane/config.mk flow/common/eco.tcl flow/common/eco_apply.tcl flow/lane/eco_route.tcl \
    flow/lane/access_pins.txt flow/lane/port_names.tcl flow/common/eco_signoff.tcl flow/sdc/trf_lane.sdc \
    scripts/macro_liberty.py
LANE_ABSTRACT_INPUTS = flow/common/abstract.tcl flow/sdc/trf_lane.sdc
TOP_SYNTH_INPUTS = $(FLOW_RTL) flow/top/config.mk flow/sdc/trf_top.sdc
TOP_FLOORPLAN_INPUTS = flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl flow/common/unscanned.tcl \
    flow/top/config.mk
TOP_PLACE_INPUTS = $(TOP_FLOORPLAN_INPUTS) flow/common/scan_stitch.tcl
TOP_CTS_INPUTS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/top/config.mk flow/top/clock_trunk_pre.tcl \
    flow/top/post_cts.tcl flow/top/clock_snap.tcl \
    flow/top/clock_trunk.tcl
TOP_ROUTE_INPUTS = flow/top/config.mk flow/top/pre_grt.tcl
# The lane's views for the top
# The top is synthesized, placed, clocked and routed against views written
# from the lane's tree (early/), so that it needs no routed lane. Its ECO and
# final report read the routed lane's views, whose clock latency differs from
# the early ones by some tens of ps.
LANE_EARLY_VIEWS = $(LANE_RESULTS)/early
TOP_EARLY_ORFS = $(TOP_ORFS) TRF_LANE_VIEWS=$(abspath $(LANE_EARLY_VIEWS))
LANE_EARLY_INPUTS = flow/common/abstract.tcl flow/sdc/trf_lane.sdc
TOP_ECO_INPUTS = flow/common/eco_signoff.tcl flow/common/eco_apply.tcl flow/top/eco_resize.tcl flow/top/eco_hold.tcl flow/top/config.mk flow/top/pre_final.tcl flow/top/lane_view.tcl \
    flow/top/grid_eco.tcl scripts/macro_liberty.py

# Rewrite a checksum file only when the listed files or settings change, so
# that stages follow content, not dates. A stage's own settings, where it has
# any, are the third argument.
define flow_checksum
	@mkdir -p $(dir $@)
	@{ sha256sum $(2); echo '$(TRF_RTL) $(FLOW_DONT_USE)'; $(if $(3),echo '$(3)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract lane-views-early lane-views-placed \
    top-synth-placed top-synth top-place top-cts \
    top-groute top-route top-final lane-eco-route-trial flow-force
flow-force:

$(FLOW_STAMPS)/%.sum: flow-force
	$(call flow_checksum,$*,$(FLOW_$(subst -,_,$*)_FILES),$(FLOW_$(subst -,_,$*)_SETTINGS))

# A checksum that reads an earlier stage's results is taken only once that
# stage is done; taken before, it would read the files as missing and call
# the stage changed on the next make.
$(FLOW_STAMPS)/lane-views-placed.sum: $(FLOW_STAMPS)/lane-place.done
$(FLOW_STAMPS)/lane-views-early.sum: $(FLOW_STAMPS)/lane-cts.done
$(FLOW_STAMPS)/lane-abstract.sum: $(FLOW_STAMPS)/lane-final.done
$(FLOW_STAMPS)/top-cts.sum: $(FLOW_STAMPS)/lane-views-early.done
$(FLOW_STAMPS)/top-route.sum: $(FLOW_STAMPS)/lane-abstract.done
$(FLOW_STAMPS)/top-final.sum: $(FLOW_STAMPS)/lane-abstract.done

FLOW_lane_synth_FILES = $(LANE_SYNTH_INPUTS)
FLOW_lane_floorplan_FILES = $(LANE_FLOORPLAN_INPUTS)
FLOW_lane_place_FILES = $(LANE_PLACE_INPUTS)
FLOW_lane_cts_FILES = $(LANE_CTS_INPUTS)
FLOW_lane_route_FILES = $(LANE_ROUTE_INPUTS)
FLOW_lane_final_FILES = $(LANE_FINAL_INPUTS)
FLOW_lane_final_SETTINGS = TRF_ECO_MOVES=$(LANE_ECO_MOVES) TRF_ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN)
FLOW_lane_abstract_FILES = $(LANE_ABSTRACT_INPUTS) $(LANE_RESULTS)/6_final.odb
FLOW_lane_views_early_FILES = $(LANE_EARLY_INPUTS) $(LANE_RESULTS)/4_cts.odb
FLOW_lane_views_placed_FILES = $(LANE_EARLY_INPUTS) $(LANE_RESULTS)/3_place.odb
FLOW_top_synth_placed_FILES = $(TOP_SYNTH_INPUTS)
FLOW_top_synth_FILES = $(TOP_SYNTH_INPUTS)
FLOW_top_place_FILES = $(TOP_PLACE_INPUTS)
FLOW_top_cts_FILES = $(TOP_CTS_INPUTS) $(addprefix $(LANE_EARLY_VIEWS)/,trf_lane_slow.lib trf_lane_fast.lib trf_lane.lef)
FLOW_top_route_FILES = $(TOP_ROUTE_INPUTS) $(LANE_RESULTS)/trf_lane.lef
FLOW_top_route_SETTINGS = NUM_CORES=$(TOP_ROUTE_CORES) END_ITERATION=$(TOP_ROUTE_END_ITERATION)
FLOW_top_final_FILES = $(TOP_ECO_INPUTS) $(LANE_RESULTS)/6_final.gds $(addprefix $(LANE_RESULTS)/,trf_lane_slow.lib trf_lane_fast.lib)
FLOW_top_final_SETTINGS = TOP_ECO_RC=$(TOP_ECO_RC)

# Lane partition
lane-synth: $(FLOW_STAMPS)/lane-synth.done
$(FLOW_STAMPS)/lane-synth.done: $(FLOW_STAMPS)/lane-synth.sum
	@echo "flow: synthesizing trf_lane"
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

lane-floorplan: $(FLOW_STAMPS)/lane-floorplan.done
$(FLOW_STAMPS)/lane-floorplan.done: $(FLOW_STAMPS)/lane-synth.done $(FLOW_STAMPS)/lane-floorplan.sum
	@echo "flow: floorplanning trf_lane"
	$(LANE_ORFS) clean_floorplan do-floorplan
	touch $@

lane-place: $(FLOW_STAMPS)/lane-place.done
$(FLOW_STAMPS)/lane-place.done: $(FLOW_STAMPS)/lane-floorplan.done $(FLOW_STAMPS)/lane-place.sum
	@echo "flow: placing trf_lane"
	$(LANE_ORFS) clean_place do-place
	touch $@

# The views come from the lane with its clock tree. Before the tree, the clock
# pin carries every flop's load (1.7 pF), and the top's tree builder then
# pads its own registers by several nanoseconds to match.
lane-cts: $(FLOW_STAMPS)/lane-cts.done
$(FLOW_STAMPS)/lane-cts.done: $(FLOW_STAMPS)/lane-place.done $(FLOW_STAMPS)/lane-cts.sum
	@echo "flow: clock tree of trf_lane"
	$(LANE_ORFS) clean_cts do-cts
	touch $@

# The lane's detailed route takes about 25 GB and most of the run's time, so
# it runs alone on 14 threads.
LANE_ROUTE_CORES = 14
lane-route: $(FLOW_STAMPS)/lane-route.done
$(FLOW_STAMPS)/lane-route.done: $(FLOW_STAMPS)/lane-cts.done $(FLOW_STAMPS)/lane-route.sum
	@echo "flow: routing trf_lane"
	$(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_CORES) PRE_DETAIL_ROUTE_TCL=$(abspath flow/lane/pre_detail_route.tcl) clean_route do-route
	touch $@

# The lane's supply is VDD_RPL, and the final report's drop analysis would
# look for the platform's VDD.
LANE_FINAL_ORFS = $(LANE_ORFS) PWR_NETS_VOLTAGES='VDD_RPL $$(VOLTAGE)'
# The lane's timing ECO swaps thresholds only (flow/common/eco.tcl): its
# rounds with new and moved cells did not converge in the detailed route.
# The swapped lane's final report gives the parasitics on which the route
# ECO (flow/lane/eco_route.tcl) repairs slew, buffers the bare ports and
# routes those changes, on 10 threads. Its report then gives the
# parasitics for a second round of swaps (setup -0.04 ps after the route in
# lane-er8, +0.96 ps after one more swap). Those rounds time the flow's own
# mode on the flow's extraction, in which scan_en into the clock gates' test
# enables is the worst path; sign-off's func mode then still missed setup by
# 12.8 ps at 7 endpoints (lane-s11). The last round therefore times the
# func mode on sign-off's own extraction of the lane, as the top's ECO
# does (flow/common/eco_signoff.tcl): on lane-f14 with lane-s11's
# parasitics it read -12.8 ps, as sign-off did, and 19 swaps took it to
# +5.4 ps with hold unchanged at +4.9 ps. Its report and GDS are the lane's.
# Sign-off's parasitics run reads the whole configuration, the memories'
# views in build/macros among it, so the stage writes them first.
LANE_ECO_MOVES = vt_swap
LANE_ECO_RC = build/signoff/trf_lane.eco_rc
LANE_ECO_SETUP_MARGIN = 5
LANE_ROUTE_ECO_CORES = 10
lane-final: $(FLOW_STAMPS)/lane-final.done
$(FLOW_STAMPS)/lane-final.done: $(FLOW_STAMPS)/lane-route.done $(FLOW_STAMPS)/lane-final.sum | macro-views
	@echo "flow: final report, timing ECO, route ECO and GDS of trf_lane"
	$(LANE_FINAL_ORFS) clean_finish do-finish
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco TRF_ECO_MOVES=$(LANE_ECO_MOVES)
	$(if $(filter vt_swap,$(LANE_ECO_MOVES)),$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply)
	cp $(LANE_RESULTS)/6_eco.odb $(LANE_RESULTS)/6_1_fill.odb
	$(LANE_FINAL_ORFS) do-6_report
	$(LANE_FINAL_ORFS) NUM_CORES=$(LANE_ROUTE_ECO_CORES) run RUN_SCRIPT=flow/lane/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	cp $(LANE_RESULTS)/6_eco_route.odb $(LANE_RESULTS)/6_1_fill.odb
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_1_fill.sdc
	$(LANE_FINAL_ORFS) do-6_report
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_2 TRF_ECO_MOVES=vt_swap
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply_2
	cp $(LANE_RESULTS)/6_eco.odb $(LANE_RESULTS)/6_1_fill.odb
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/lane/port_names.tcl RUN_LOG_NAME_STEM=6_port_names
	$(LANE_FINAL_ORFS) do-6_report
	$(SIGNOFF) run signoff/trf_lane.toml -j 4 --only parasitics --out $(LANE_ECO_RC)
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco_signoff.tcl RUN_LOG_NAME_STEM=6_eco_3 \
	    TRF_ECO_PARASITICS=$(abspath $(LANE_ECO_RC))/parasitics TRF_ECO_GUIDE=$(abspath $(LANE_RESULTS))/6_named.guide \
	    TRF_ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN)
	$(LANE_FINAL_ORFS) run RUN_SCRIPT=flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply_3
	cp $(LANE_RESULTS)/6_eco.odb $(LANE_RESULTS)/6_1_fill.odb
	$(LANE_FINAL_ORFS) do-6_report do-gds
	touch $@

# The route ECO alone, on a copy of the final lane in a variant of its own,
# to try a change to flow/lane/eco_route.tcl; no stage reads what it writes.
LANE_TRIAL = ecotrial
LANE_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/trf_lane/$(LANE_TRIAL)
lane-eco-route-trial: $(FLOW_STAMPS)/lane-final.done
	mkdir -p $(LANE_TRIAL_RESULTS)
	cp $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef route.guide) $(LANE_TRIAL_RESULTS)/
	$(LANE_FINAL_ORFS) FLOW_VARIANT=$(LANE_TRIAL) NUM_CORES=$(LANE_ROUTE_ECO_CORES) run RUN_SCRIPT=flow/lane/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	cp $(LANE_TRIAL_RESULTS)/6_eco_route.odb $(LANE_TRIAL_RESULTS)/6_1_fill.odb
	cp $(LANE_TRIAL_RESULTS)/6_final.sdc $(LANE_TRIAL_RESULTS)/6_1_fill.sdc
	$(LANE_FINAL_ORFS) FLOW_VARIANT=$(LANE_TRIAL) do-6_report

# Write each corner's view in a session of its own, since a session with
# both corners gives the fast view the slow clock-to-output.
lane-views-early: $(FLOW_STAMPS)/lane-views-early.done
$(FLOW_STAMPS)/lane-views-early.done: $(FLOW_STAMPS)/lane-cts.done $(FLOW_STAMPS)/lane-views-early.sum
	@echo "flow: writing the trf_lane views from its tree"
	mkdir -p $(LANE_EARLY_VIEWS)
	for corner in slow fast typical; do \
	    $(LANE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=early_$$corner CORNERS=$$corner \
	        ABSTRACT_SOURCE=4_cts TRF_VIEW_DIR=$(abspath $(LANE_EARLY_VIEWS)) || exit 1; \
	done
	touch $@

# Views of the placed lane, for CI's synthesis and early check of the top
# CI places only the lane, and the clock tree would add 20 minutes.
LANE_PLACED_VIEWS = $(LANE_RESULTS)/placed
lane-views-placed: $(FLOW_STAMPS)/lane-views-placed.done
$(FLOW_STAMPS)/lane-views-placed.done: $(FLOW_STAMPS)/lane-place.done $(FLOW_STAMPS)/lane-views-placed.sum
	@echo "flow: writing the trf_lane views from its placement"
	mkdir -p $(LANE_PLACED_VIEWS)
	for corner in slow fast typical; do \
	    $(LANE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=placed_$$corner CORNERS=$$corner \
	        ABSTRACT_SOURCE=3_place TRF_VIEW_DIR=$(abspath $(LANE_PLACED_VIEWS)) || exit 1; \
	done
	touch $@

lane-abstract: $(FLOW_STAMPS)/lane-abstract.done
$(FLOW_STAMPS)/lane-abstract.done: $(FLOW_STAMPS)/lane-final.done $(FLOW_STAMPS)/lane-abstract.sum
	@echo "flow: writing the trf_lane abstract from the routed lane"
	for corner in slow fast typical; do \
	    $(LANE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	        ABSTRACT_SOURCE=6_final || exit 1; \
	done
	touch $@

# Top level
top-synth: $(FLOW_STAMPS)/top-synth.done
$(FLOW_STAMPS)/top-synth.done: $(FLOW_STAMPS)/top-synth.sum | $(FLOW_STAMPS)/lane-views-early.done
	@echo "flow: synthesizing trf_top"
	$(TOP_EARLY_ORFS) clean_synth
	$(TOP_EARLY_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The top's netlist against the placed lane's views, in a variant of its own
TOP_PLACED_ORFS = $(TOP_ORFS) FLOW_VARIANT=placed TRF_LANE_VIEWS=$(abspath $(LANE_PLACED_VIEWS))
TOP_PLACED_NETLIST = $(FLOW_WORK)/results/asap7/trf_top/placed/1_2_yosys.v
top-synth-placed: $(FLOW_STAMPS)/top-synth-placed.done
$(FLOW_STAMPS)/top-synth-placed.done: $(FLOW_STAMPS)/lane-views-placed.done $(FLOW_STAMPS)/top-synth-placed.sum
	@echo "flow: synthesizing trf_top against the placed lane"
	$(TOP_PLACED_ORFS) clean_synth
	$(TOP_PLACED_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

top-place: $(FLOW_STAMPS)/top-place.done
$(FLOW_STAMPS)/top-place.done: $(FLOW_STAMPS)/top-synth.done $(FLOW_STAMPS)/top-place.sum
	@echo "flow: floorplanning and placing trf_top"
	$(TOP_EARLY_ORFS) clean_floorplan clean_place do-floorplan do-place
	touch $@

top-cts: $(FLOW_STAMPS)/top-cts.done
$(FLOW_STAMPS)/top-cts.done: $(FLOW_STAMPS)/top-place.done $(FLOW_STAMPS)/top-cts.sum
	@echo "flow: clock tree of trf_top"
	$(TOP_EARLY_ORFS) clean_cts do-cts
	touch $@

# The top is routed against the routed lane's abstract, which the global
# route's first hook puts in place of the tree's (flow/top/pre_grt.tcl).
TOP_ROUTE_ORFS = $(TOP_EARLY_ORFS) TRF_ROUTED_LANE_LEF=$(abspath $(LANE_RESULTS)/trf_lane.lef)

# Global route alone, to judge a top before detailed routing
top-groute: $(FLOW_STAMPS)/top-cts.done $(FLOW_STAMPS)/lane-abstract.done
	$(TOP_ROUTE_ORFS) clean_route do-5_1_grt

# The router's ninth pass (stubborn tiles) grows from 20 GB to about 90 GB
# at the top, and was killed twice on this 48 GB machine before swap was
# added; with 100 GB of swap it took the markers from 48 to 21 in 1 h 25 min
# (top-r4). The route ends after the eighth pass (iterations are counted
# from 0), which fits in memory beside another run; the markers it leaves go
# to sign-off's DRC.
TOP_ROUTE_END_ITERATION = 7
# The detailed route took 2 h 39 min on 8 threads (top-r6) at a 20.9 GB
# peak and 1 h 13 min on 14 (top-r8). It runs on 12: under make -j2 signoff
# the lane's sign-off runs beside it, and the lane's final stage is done
# before it starts.
TOP_ROUTE_CORES = 12
top-route: $(FLOW_STAMPS)/top-route.done
$(FLOW_STAMPS)/top-route.done: $(FLOW_STAMPS)/top-cts.done $(FLOW_STAMPS)/lane-abstract.done $(FLOW_STAMPS)/top-route.sum
	@echo "flow: routing trf_top"
	$(TOP_ROUTE_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
	    clean_route do-route
	touch $@

# The top's ECO first swaps thresholds (flow/common/eco_signoff.tcl), timed on
# sign-off's own extraction of the routed top (the script says why), which
# sign-off's parasitics group writes in a run of its own. Hold misses that
# no swap mends then get delay cells (flow/top/eco_hold.tcl): a fast-corner
# session chooses them, and a slow-corner session inserts them under a
# setup guard and routes the nets that they change. The router leaves every
# other net's wires in place in its first passes, but each pass still
# visits the whole die. Last, M8 and M9 supply straps are added where the
# grid left the north strip and the west column short of metal
# (flow/top/grid_eco.tcl); no signal uses those layers.
# The parasitics run reads the memories' views in build/macros, as the
# lane's final stage does.
TOP_ECO_RC = build/signoff/trf_top.eco_rc
SIGNOFF ?= signoff
top-final: $(FLOW_STAMPS)/top-final.done
$(FLOW_STAMPS)/top-final.done: $(FLOW_STAMPS)/top-route.done $(FLOW_STAMPS)/lane-abstract.done $(FLOW_STAMPS)/top-final.sum | macro-views
	@echo "flow: final report, timing ECO on the routed lane's views, and GDS of trf_top"
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/lane_view.tcl RUN_LOG_NAME_STEM=6_0_lane_write TRF_LANE_VIEW_STEP=write
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/lane_view.tcl RUN_LOG_NAME_STEM=6_0_lane_read TRF_LANE_VIEW_STEP=read
	$(TOP_ORFS) clean_finish do-finish
	$(SIGNOFF) run signoff/trf_top.toml -j 4 --only parasitics --out $(TOP_ECO_RC)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/eco_signoff.tcl RUN_LOG_NAME_STEM=6_eco TRF_ECO_PARASITICS=$(abspath $(TOP_ECO_RC))/parasitics
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/eco_resize.tcl RUN_LOG_NAME_STEM=6_eco_resize TRF_ECO_PARASITICS=$(abspath $(TOP_ECO_RC))/parasitics
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_select CORNERS=fast \
	    TRF_ECO_HOLD_STEP=select TRF_ECO_PARASITICS=$(abspath $(TOP_ECO_RC))/parasitics
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_route CORNERS=slow \
	    TRF_ECO_HOLD_STEP=route TRF_ECO_PARASITICS=$(abspath $(TOP_ECO_RC))/parasitics
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/grid_eco.tcl RUN_LOG_NAME_STEM=6_grid_eco
	cp $(TOP_RESULTS)/6_grid.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_report do-gds
	touch $@

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
# The top's Liberty views are written in the func mode, and each level gets the
# SDC of each signed-off mode, as sign-off reads it.
.PHONY: handoff
HANDOFF = build/handoff
HANDOFF_MODES = func shift
handoff: $(FLOW_STAMPS)/top-final.done
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow SIGNOFF_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast SIGNOFF_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical SIGNOFF_MODE=func
	for level in trf_lane trf_top; do mkdir -p $(abspath $(HANDOFF))/$$level; done
	for mode in $(HANDOFF_MODES); do \
	    $(LANE_ORFS) run RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS=slow \
	        SIGNOFF_MODE=$$mode TRF_HANDOFF_SDC=$(abspath $(HANDOFF))/trf_lane/trf_lane_$$mode.sdc || exit 1; \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS=slow \
	        SIGNOFF_MODE=$$mode TRF_HANDOFF_SDC=$(abspath $(HANDOFF))/trf_top/trf_top_$$mode.sdc || exit 1; \
	done
	for level in trf_lane trf_top; do \
	    results=$(FLOW_WORK)/results/asap7/$$level/$(FLOW_VARIANT); \
	    cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_fast.lib \
	        $$results/$${level}_typical.lib $(HANDOFF)/$$level/; \
	    cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	done
	@echo "flow: hand-off views in $(HANDOFF)"

# Reports on the latest databases
# These run on request and leave the stages alone.
.PHONY: lane-report top-report top-bumps check-bumps lane-picture top-picture
TOP_RESULTS = $(FLOW_WORK)/results/asap7/trf_top/$(FLOW_VARIANT)
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef \
    fakeram7_64x256.lef)

lane-report: $(FLOW_STAMPS)/lane-place.done
	$(LANE_ORFS) run RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	FLOORPLAN_DB=$(LANE_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

top-report: $(FLOW_STAMPS)/top-place.done
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

top-bumps: $(FLOW_STAMPS)/top-final.done
	python3 scripts/bumps.py $(TOP_RESULTS)/6_final.def $(LANE_RESULTS)/trf_lane.lef > $(TOP_RESULTS)/bumps.toml
	@echo "flow: bump sources in $(TOP_RESULTS)/bumps.toml"

# The bump sources in signoff/trf_top.toml against those of the final top's
# grid; the top's sign-off runs only when they are the same. After a change
# to the grid, paste the sources that 'make top-bumps' prints.
BUMPS_CONFIG ?= signoff/trf_top.toml
check-bumps: $(FLOW_STAMPS)/top-final.done
	python3 scripts/bumps.py --check $(BUMPS_CONFIG) $(TOP_RESULTS)/6_final.def $(LANE_RESULTS)/trf_lane.lef

lane-picture: $(FLOW_STAMPS)/lane-place.done
	rm -f $(LANE_RESULTS)/3_place.odb.def
	$(LANE_ORFS) 3_place.odb.def
	klayout -zz -r flow/common/layout_image.py -rd def=$(LANE_RESULTS)/3_place.odb.def \
	    -rd lefs="$(FLOW_LEFS)" -rd out=$(LANE_RESULTS)/3_place.png

top-picture: $(FLOW_STAMPS)/top-place.done
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_ORFS) 3_place.odb.def
	klayout -zz -r flow/common/layout_image.py -rd def=$(TOP_RESULTS)/3_place.odb.def \
	    -rd lefs="$(FLOW_LEFS) $(abspath $(LANE_RESULTS))/trf_lane.lef" -rd out=$(TOP_RESULTS)/3_place.png
