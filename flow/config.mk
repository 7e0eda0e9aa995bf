FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = novara_rpl
export DESIGN_NICKNAME = novara_rpl
export PLATFORM = asap7

# run set-up
export NUM_CORES = 6
export WORK_HOME ?= $(PROJECT_DIR)/build/place/orfs
export FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/floorplan
export PLACE_DIR ?= $(PROJECT_DIR)/build/place
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# libraries, slow corner, all three Vt flavors as synthesized
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis hand-off
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/novara_rpl.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/novara_rpl.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# floorplan
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT = 1.5
# The outline is the one fixed at RTL freeze, the largest die that the limits allow, and later netlists report
# their utilization in it. An empty FLOORPLAN_OUTLINE sizes the die from the netlist at FLOORPLAN_UTILIZATION
# and FLOORPLAN_ASPECT.
export FLOORPLAN_OUTLINE = 152.658 228.96
export HOLD_BUFFERS_PER_INPUT = 5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export SCAN_SYNC_PATTERN = *first_stage*

# macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(FLOW_DIR)/post_tapcell.tcl

# spare groups for metal-only changes, about 1% of the cell area, tied off and fixed before placement
export SPARE_CELLS = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_SHARE = 1.0

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# clock tree
# the tree and every later step repair both corners, with the SRAM views in each
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl

# finishing
export POST_FILLCELL_TCL = $(FLOW_DIR)/route_fill.tcl

# hand-off views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
