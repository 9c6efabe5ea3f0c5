export DESIGN_NAME = khanka_dve
export DESIGN_NICKNAME = khanka_dve
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
export WORK_HOME = $(FLOW_BUILD)
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/khanka_dve.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/khanka_dve_func.sdc
export PROJECT_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan
# The outline is derived from the netlist's area in the floorplan's first hook.
export PLACE_SITE = CoreSite
export CORE_MARGIN = 10
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT = 1.5
export SRAM_AREA = 96267
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_fixed.tcl
# keep-outs are the floorplan's own, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export SKIP_REPORT_METRICS = 1

# place
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_placement.tcl
export SCAN_CHAINS = 8

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
