DMR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DMR_ROOT

export DESIGN_NAME = dmr
export DESIGN_NICKNAME = dmr
export PLATFORM = asap7
export NUM_CORES = 8

# SYNTHESIS
DMR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DMR_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(DMR_ROOT)/,$(DMR_RTL))
export SDC_FILE = $(DMR_ROOT)/constraints/dmr_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ANALYSIS CORNERS
# The SRAMs have one typical view, which serves at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = 0 0 157.14 314.28
export CORE_AREA = 1.08 1.08 156.06 313.2
export POST_FLOORPLAN_TCL = $(DMR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMR_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DMR_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DMR_ROOT)/flow/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DMR_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DMR_ROOT)/flow/flop_padding.tcl
export POST_DETAIL_PLACE_TCL = $(DMR_ROOT)/flow/supply_connect.tcl

# CLOCK TREE
# SLVT clock buffers: the same tree in LVT reached 438 ps of insertion at SS with M5 wire
# estimates, against the specification's 350 ps, and 386 ps in SLVT.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Every clock net gets a tree of its own, the gated ones too, so -clk_nets is not given.
# Leaves of at most 16 registers within 20 um keep the clock slew at TT under 60 ps below
# the gates as in the ungated tree. The builder's dummy loads are left out, since they sit
# on nets that switch every cycle (366 of them on the release 1.0 tree of this placement).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                  -macro_clustering_size 16 -macro_clustering_max_diameter 20 \
                  -dont_use_dummy_load
export PRE_CTS_TCL = $(DMR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DMR_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A shift path from QN to the next SI has no logic, and at FF it clears hold by only
# 15 to 20 ps less the local skew. A 15 ps margin put a buffer on nearly every chain
# link, so the margin covers only the few ps between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 5
export DMR_SDC = $(SDC_FILE)

# ROUTING
# Repairs after global routing keep 15% off the 320 ps slew limit and 10% off the
# capacitance limits, because routed wires came out longer than their estimates and left
# 44 pins over the slew limit in the first pass.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(DMR_ROOT)/flow/grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
