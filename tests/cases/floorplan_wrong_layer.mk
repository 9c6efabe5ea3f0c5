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
# The floorplan's first hook keeps the outline of the release 4.1 abstract
# while its die has the aspect of DIE_ASPECT and the netlist fills its core to
# within OUTLINE_KEEP_WINDOW of the target utilization, and derives a new one
# from the netlist's area otherwise. Release 5.0 fills the second chip's 2:1
# slot, so the die, not the core, has the aspect.
export OUTLINE_RELEASE = 5.0
export OUTLINE_REFERENCE_LEF = $(PROJECT_ROOT)/views/release_4_1/khanka_dve.lef
export OUTLINE_KEEP_WINDOW = 0.005
export PLACE_SITE = CoreSite
export CORE_MARGIN = 10
export CORE_UTILIZATION_TARGET = 0.53
export DIE_ASPECT = 2.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_fixed.tcl
# Macros: two pairs side by side by the east edge (adjacent), each facing
# across a 130 um channel, flush with the north edge, with a 160 um middle
# region between them; the keyer's pins beside channel A; the clock pin and
# the trunk's centre buffer at the clock sinks' centroid, clear of the macro
# columns. The 4.0 column (column), the pairs by opposite edges (apart), the
# pairs at mid-height and the clock pin under the middle region were tried
# and left (physical design, section Release 5.0). FOLD_CLEARANCE applies to
# apart alone.
export MACRO_ARRANGEMENT = adjacent
export MACRO_CHANNEL = 130
export MACRO_ROW = north
export MACRO_MIDDLE = 160
export KEYER_WINDOW = channel
export CLOCK_PIN = sinks
export FOLD_CLEARANCE = 100
export CHANNEL_SOFT_BLOCKAGE = 1
# keep-outs are the floorplan's own, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export SKIP_REPORT_METRICS = 1

# place
export PLACE_DENSITY = 0.62
# Timing-driven placement strips buffers first, the scan_en tree among them.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spare cells from the globally placed design, held against repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_placement.tcl
export PIN_REFERENCE_LEF = $(PROJECT_ROOT)/views/release_4_1/khanka_dve.lef
export SCAN_CHAINS = 8

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
# The flags stand in full, since CTS_ARGS replaces the flow's own. The
# builder's skew bound is nominal and from estimates: at 0.3 ns the fill beat
# register's branch ended 0.64 ns after the SRAMs' A_CLK once derated and
# extracted, over the clock check's 0.6 ns.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# the SRAMs' data and address pins need this much hold margin
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# post-route ECO
# Setup is repaired to this margin on extracted parasitics, so that a later
# small change keeps a positive slack.
export ECO_SETUP_MARGIN = 0.4
