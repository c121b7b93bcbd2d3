# Top place and route

export PLATFORM = asap7
export DESIGN_NAME = ipe_top
export DESIGN_NICKNAME = ipe_top

IPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IPE_SCRIPTS = $(IPE_ROOT)/flow/scripts
export IPE_SCRIPTS_DIR = $(IPE_SCRIPTS)

export SDC_FILE ?= $(IPE_ROOT)/constraints/ipe_top_func.sdc

# libraries, with the slice's views from its layout
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLICE_VIEWS ?= $(IPE_ROOT)/build/pnr/ipe_slice/results/asap7/ipe_slice/base
export RAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(SLICE_VIEWS)/ipe_slice.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(SLICE_VIEWS)/ipe_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(SLICE_VIEWS)/ipe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(SLICE_VIEWS)/ipe_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export MACRO_PLACEMENT_TCL = $(IPE_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(IPE_SCRIPTS)/top_blockages.tcl
export TAPCELL_TCL = $(IPE_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(IPE_SCRIPTS)/pdn_top.tcl
export PRE_FLOORPLAN_TCL = $(IPE_SCRIPTS)/dont_use.tcl
# The platform sets its own track script after this file, so this one overrides it
override export MAKE_TRACKS = $(IPE_SCRIPTS)/top_tracks.tcl
export POST_FLOORPLAN_TCL = $(IPE_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(IPE_SCRIPTS)/pins_top.tcl

# placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(IPE_SCRIPTS)/pins_top.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(IPE_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IPE_SCRIPTS)/spare_flops_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(IPE_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(IPE_SCRIPTS)/top_global_place_finish.tcl
export PRE_RESIZE_TCL = $(IPE_SCRIPTS)/cross_nets.tcl
export POST_RESIZE_TCL = $(IPE_SCRIPTS)/top_repair.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IPE_SCRIPTS)/top_clock_tree_prepare.tcl
export POST_CTS_TCL = $(IPE_SCRIPTS)/top_clock_tree_finish.tcl
export IPE_FLOW_SDC = $(SDC_FILE)
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL -max_skew 25
export HOLD_SLACK_MARGIN = 15
export IPE_FILL_HOLD_MARGIN = 10

# routing
export FASTROUTE_TCL = $(IPE_SCRIPTS)/top_fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(IPE_SCRIPTS)/top_global_route_final.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# finish
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(IPE_SCRIPTS)/top_final_report.tcl
