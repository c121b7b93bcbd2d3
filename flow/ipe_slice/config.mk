# Slice place and route

export PLATFORM = asap7
export DESIGN_NAME = ipe_slice
export DESIGN_NICKNAME = ipe_slice

IPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IPE_SCRIPTS = $(IPE_ROOT)/flow/scripts
export IPE_SCRIPTS_DIR = $(IPE_SCRIPTS)

export SDC_FILE ?= $(IPE_ROOT)/constraints/ipe_slice_func.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEFS)
export ADDITIONAL_LIBS = $(RAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS)

# floorplan
export MACRO_PLACEMENT_TCL = $(IPE_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(IPE_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(IPE_SCRIPTS)/pdn_slice.tcl
export PRE_FLOORPLAN_TCL = $(IPE_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(IPE_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(IPE_SCRIPTS)/pins_slice.tcl

# placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(IPE_SCRIPTS)/slice_regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(IPE_SCRIPTS)/slice_regions.tcl
export PRE_IO_PLACEMENT_TCL = $(IPE_SCRIPTS)/pins_slice.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IPE_SCRIPTS)/spare_flops_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(IPE_SCRIPTS)/slice_global_place_finish.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IPE_SCRIPTS)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(IPE_SCRIPTS)/clock_tree_finish.tcl
export IPE_FLOW_SDC = $(SDC_FILE)
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL -max_skew 25
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# finish
export GDS_ALLOW_EMPTY = fake.*
