export DESIGN_NAME = ldpc_slice
export DESIGN_NICKNAME = ldpc_slice
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# design sources and constraints
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/ldpc_slice.sdc
export LDPC_FLOW_DIR = $(FLOW_DIR)

# memories
SRAM_NAMES = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
# The RVT buffers are read only for the port driver that the SDC names. They are never used.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
# typical corner, read only by reports that load one corner (CORNERS=TC)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIER_SEPARATOR = /
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export ABC_CLOCK_PERIOD_IN_PS = 950

# floorplan
export DIE_AREA = 0 0 278.10 278.10
export CORE_AREA = 1.08 1.08 277.02 277.02
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/keep_out_release.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
# Lowered from 0.62 after global routing overflowed at the right bank column (runs/08), and to 0.50
# with a site of padding on each side once the tree and hold buffers had packed 116 tiles of
# 10 um to 70% and more (runs/16).
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 5

# clock tree
# The register tree of core_clk is built by flow/scripts/tree_plan.tcl before the tree builder
# runs, which then builds only the tree of fabric_clk.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets fabric_clk -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export TREE_LEAF_BUFFER ?= BUFx8_ASAP7_75t_L
export TREE_SUBTAP_LOADS ?= 16
export TREE_SUBTAP_EXTENT ?= 50
export TREE_BRANCH_LOADS ?= 8
export TREE_BRANCH_EXTENT ?= 50
export TREE_QUADRANT_WEST ?= 88

# routing and final report
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# Design and timing repair at global route, at both corners.
export SKIP_INCREMENTAL_REPAIR = 0
# The router's count fell from 60,560 markers after iteration 0 to 470 after 3, then at about two
# minutes an iteration to 156 after 11 and 87 after 38 (runs/26, runs/27). It stops after
# iteration 11 (iterations 0 to 11) so that route, views and sign-off fit in one working session.
# The 156 markers left on the rebuild were all Rect Only, on the tree's double width nets.
export DETAILED_ROUTE_END_ITERATION = 11
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_post.tcl
