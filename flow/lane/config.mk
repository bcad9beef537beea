# Lane partition flow settings

ifeq ($(TRF_ROOT),)
TRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
export TRF_ROOT
TRF_RTL ?= $(TRF_ROOT)/rtl

export DESIGN_NAME = trf_lane
export DESIGN_NICKNAME = trf_lane
export PLATFORM = asap7

# Macros
TRF_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TRF_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TRF_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TRF_MACRO_LIBS)
# Typical view, read only when the abstract's typical timing view is written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TRF_MACRO_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(TRF_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TRF_ROOT)/flow/sdc/trf_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The flow's first outline counts the macros into the utilization.
# floorplan.tcl replaces it with one at 53% of the area that the macros and
# their halos leave free.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1
export FOOTPRINT_TCL = $(TRF_ROOT)/flow/lane/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TRF_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TRF_ROOT)/flow/lane/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(TRF_ROOT)/flow/common/scan_stitch.tcl
export TRF_SCAN_CHAINS = 4
export TRF_SCAN_FIRST = 0
export TRF_SCAN_GATE = 0

# Clock tree
# SLVT BUFx12 on a clock wire estimated on M5, SRAM clocks on the register
# tree (pre_cts.tcl, post_cts.tcl)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TRF_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRF_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TRF_ROOT)/flow/common/post_cts.tcl
# After the tree, the chains are stitched again by clock leaf, as at the top
# (flow/common/scan_stitch.tcl): stitched by location alone, 9,327 endpoints,
# almost all shift paths between neighbours on different leaves, missed hold
# after the tree, and repair added 10,000 buffers without passing -51.6 ps
export TRF_SCAN_BY_CLOCK = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export NUM_CORES = 8
