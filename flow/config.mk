export MVR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mvr
export DESIGN_NICKNAME = mvr
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(MVR_ROOT)/build/platform/ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(MVR_ROOT)/build/synth/mvr.v
export SDC_FILE ?= $(MVR_ROOT)/constraints/mvr_func.sdc

# views
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(MVR_ROOT)/flow/floorplan.tcl
export MVR_START_UTILIZATION = 0.62
export MVR_DIE_ASPECT = 1.5
export MVR_MAX_DIE_AREA = 7000000
export MVR_OUTLINE = $(MVR_ROOT)/flow/outline.txt
export MVR_CORRIDOR_HEIGHT = 120
export MVR_PASS_PIN_ORDER = $(MVR_ROOT)/flow/pass_pin_order.txt
export MAKE_TRACKS = $(MVR_ROOT)/flow/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(MVR_ROOT)/flow/floorplan_post.tcl
export MVR_TIE_FANOUT = 8
export MACRO_PLACEMENT_TCL = $(MVR_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(MVR_ROOT)/flow/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(MVR_ROOT)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(MVR_ROOT)/flow/global_placed.tcl
export MVR_RESIDUAL_REACH = 250
export POST_DETAIL_PLACE_TCL = $(MVR_ROOT)/flow/placed.tcl
export MVR_CHAINS ?= $(MVR_ROOT)/build/flow/chains.txt
export MVR_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.68

# scan enable tree: fanout within the kit's limit of 8, and at most 600 um of wire a net (about
# 100 fF by the flow's estimate), so that a net still meets half the capacitance limit when
# extracted wire comes out twice the estimate; buf_2 up to 90 fF, buf_4 above
export MVR_SCAN_ENABLE_FANOUT = 8
export MVR_SCAN_ENABLE_WIRE = 600
export MVR_SCAN_ENABLE_PIN_CAP = 5
export MVR_SCAN_ENABLE_SMALL_LOAD = 90
export MVR_SCAN_ENABLE_SMALL_BUFFER = sg13g2_buf_2
export MVR_SCAN_ENABLE_LARGE_BUFFER = sg13g2_buf_4
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# The kit allows 2.5 ns of slew and 0.3 pF on any pin, which let long lane nets hang on one weak
# cell, so repairs aim at half the capacitance and 40% of the slew. Sign-off's extraction at the
# slow corner reads up to 1.2 times the flow's own on nets over 50 fF (median 1.13), so half the
# limit leaves room for that and for the estimate before detailed routing.
export CAP_MARGIN = 50
export SLEW_MARGIN = 60

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MVR_ROOT)/flow/cts_sram_off.tcl
export POST_CTS_TCL = $(MVR_ROOT)/flow/cts_post.tcl
export MVR_FUNC_SDC = $(SDC_FILE)
export MVR_SRAM_CLOCK_LEAD = 0.4
# Routed, a tile's trunk arrives later than its placement estimate, by 0.115 ns on a 521 um trunk
# of lane 2 and by 0.033 ns on a 615 um one, and by 0.006 ns on the 23 um trunk of lane 0. Each
# tile aims earlier by the mean of the two long trunks' figures, 0.14 ps per um of trunk.
export MVR_SRAM_TRUNK_LATE = 0.00014
export HOLD_SLACK_MARGIN = 0.04

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(MVR_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MVR_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MVR_ROOT)/flow/global_routed.tcl

# finishing
# Decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(MVR_ROOT)/flow/final_report_pre.tcl
