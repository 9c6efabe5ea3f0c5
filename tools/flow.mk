FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYPNR = /usr/local/bin/laypnr
PYTHON ?= python3
HANDOFF = $(CURDIR)/build/handoff

RTL_FILES = $(shell cat rtl/files.f)
NETLIST = $(FLOW_BUILD)/synth/khanka_dve.v
FLOW_PLACED_DEF = $(FLOW_RESULTS)/3_place.def
FLOW_FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
LAYPNR_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME)
LAYPNR_RUN = $(LAYPNR_ENV) $(LAYPNR) -exit -threads 4

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: utilization-check-fail sce-paths sce-paths-fail
.PHONY: synth floorplan place route-eco eco-run place-check place-timing place-image place-repair floorplan-check cts slice-plan \
	grt route final check-case checks-fail routed-checks-fail grid-check stall-check slice-check clock-check utilization-check spare-check spare-check-fail \
	handoff layout-image

synth: $(FLOW_RESULTS)/1_2_yosys.v

$(NETLIST): $(RTL_FILES) rtl/files.f constraints/khanka_dve_func.sdc tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		gatesyn tools/synth.tcl $(FLOW_BUILD)/synth > $(FLOW_BUILD)/logs/gatesyn.log 2>&1 \
		|| (tail -40 $(FLOW_BUILD)/logs/gatesyn.log; false)

# a new netlist restarts the layout, since the flow is told never to remake it
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp constraints/khanka_dve_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/cell_counts.py $(NETLIST) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(FLOW_REPORTS)/cell_counts.txt
	cat $(FLOW_REPORTS)/cell_counts.txt

# Layout stages rebuild by content. Make calls a stage's recipe when an input
# is newer than its stamp; the recipe compares the inputs' sha256 digests with
# the stamp, and where they are equal it only touches the stage's results, in
# the order the flow made them, so that the flow's own date rules agree.
# (1) stage, (2) inputs, (3) results to touch, (4) commands
define stage
	@if $(PYTHON) flow/stage.py same $@ $(2) && ls $(3) > /dev/null 2>&1; then \
		echo "$(1): inputs unchanged, results touched"; \
		touch $(3); touch $@; \
	else \
		echo "$(1): inputs changed, stage runs"; \
		rm -f $(wildcard $(3)); \
		$(4) && $(PYTHON) flow/stage.py write $@ $(2); \
	fi
endef

FLOW_CONFIG = flow/config.mk constraints/khanka_dve_func.sdc
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_CONFIG) flow/outline.tcl flow/post_floorplan.tcl \
	flow/floorplan.tcl flow/scan_swap.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/macros_fixed.tcl \
	views/release_4_1/khanka_dve.lef
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) flow/place_slices.tcl flow/slice_plan.tcl \
	flow/slice_index.tcl flow/scan_stitch.tcl flow/io_placement.tcl flow/spares.tcl flow/spare_plan.py \
	views/release_4_1/khanka_dve.lef
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_CONFIG) flow/clock_trunk.tcl flow/post_cts.tcl \
	flow/clock_paths.tcl flow/stall_nets.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_CONFIG) flow/pre_global_route.tcl flow/fastroute.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_CONFIG)
ECO_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_CONFIG) flow/eco.tcl flow/eco_after.tcl \
	flow/eco_timing.tcl flow/fast_rc.tcl flow/stall_nets.tcl flow/fastroute.tcl flow/pre_global_route.tcl \
	flow/write_def.tcl flow/write_spef.tcl
FINISH_INPUTS = $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_CONFIG)

FLOORPLAN_RESULTS = $(addprefix $(FLOW_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
	2_2_floorplan_macro.tcl 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
PLACE_RESULTS = $(addprefix $(FLOW_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_2_place_iop.tcl \
	3_3_place_gp.odb 3_3_place_gp.def spare_plan.txt 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc) \
	$(FLOW_RESULTS)/2_floorplan.def $(FLOW_PLACED_DEF)
CTS_RESULTS = $(addprefix $(FLOW_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
GRT_RESULTS = $(addprefix $(FLOW_RESULTS)/,5_1_grt.odb 5_1_grt.sdc)
ROUTE_RESULTS = $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
ECO_RESULTS = $(addprefix $(FLOW_RESULTS)/,5_route.def 6_1_fill.odb 6_1_fill.sdc 6_1_fill.def) \
	$(addprefix $(FLOW_BUILD)/objects/eco/,5_route_slow.spef 5_route_fast.spef 6_1_fill_slow.spef 6_1_fill_fast.spef) \
	$(addprefix $(FLOW_REPORTS)/,eco_before.txt eco_after.txt)
FINISH_RESULTS = $(FLOW_BUILD)/logs/6_report.log \
	$(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds)

$(FLOW_STAMPS)/floorplan: $(FLOORPLAN_INPUTS)
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_RESULTS),$(ORFS) floorplan)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(PLACE_INPUTS)
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_RESULTS),$(ORFS) place \
		&& $(LAYPNR_ENV) DEF_STAGE=2_floorplan $(LAYPNR) -exit -threads 4 flow/write_def.tcl \
		&& $(LAYPNR_ENV) DEF_STAGE=3_place $(LAYPNR) -exit -threads 4 flow/write_def.tcl)

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place $(CTS_INPUTS)
	$(call stage,cts,$(CTS_INPUTS),$(CTS_RESULTS),$(ORFS) cts)

$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/cts $(GRT_INPUTS)
	$(call stage,grt,$(GRT_INPUTS),$(GRT_RESULTS),$(ORFS) grt)

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/grt $(ROUTE_INPUTS)
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_RESULTS),$(ORFS) route)

$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/route $(ECO_INPUTS)
	$(call stage,eco,$(ECO_INPUTS),$(ECO_RESULTS),$(MAKE) -f tools/flow.mk eco-run)

# the ECO writes 6_1_fill.odb, which the flow's density-fill step would only copy
# from 5_route.odb here, so the last steps are called by name
$(FLOW_STAMPS)/finish: $(FLOW_STAMPS)/eco $(FINISH_INPUTS)
	$(call stage,finish,$(FINISH_INPUTS),$(FINISH_RESULTS),$(ORFS) do-6_final.sdc do-6_report do-gds)

$(FLOW_PLACED_DEF): $(FLOW_STAMPS)/place ;

floorplan: synth $(FLOW_STAMPS)/floorplan

place: synth $(FLOW_STAMPS)/place
	$(MAKE) -f tools/flow.mk place-check place-timing

cts: place $(FLOW_STAMPS)/cts
	grep "sram clock\|stall path" $(FLOW_BUILD)/logs/4_1_cts.log

grt: cts $(FLOW_STAMPS)/grt

route: grt $(FLOW_STAMPS)/route

route-eco: route $(FLOW_STAMPS)/eco
	grep -h "^eco:" $(FLOW_BUILD)/logs/eco.log
	grep -h -A4 "^worst slack max" $(FLOW_REPORTS)/eco_before.txt $(FLOW_REPORTS)/eco_after.txt

final: route-eco $(FLOW_STAMPS)/finish
	$(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --config flow/config.mk --def $(FLOW_RESULTS)/6_final.def
	$(MAKE) -f tools/flow.mk stall-check

# post-route ECO on the extracted parasitics of both corners
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_SPEF = $(FLOW_BUILD)/objects/eco
ECO_ENV = $(LAYPNR_ENV) FLOW_DIR=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc \
	REPORTS_DIR=$(FLOW_REPORTS) FILL_CELLS="$(call config_value,FILL_CELLS)" \
	HOLD_SLACK_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=$(call config_value,ECO_SETUP_MARGIN) \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

# parasitics of database $(1) at both corners
define eco_extract
	$(LAYPNR_ENV) DEF_STAGE=$(1) $(LAYPNR) -exit -threads 4 flow/write_def.tcl > $(FLOW_BUILD)/logs/eco_def_$(1).log 2>&1
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(FLOW_RESULTS)/$(1).def SPEF_CORNER=$$corner SPEF_FILE=$(ECO_SPEF)/$(1)_$$corner.spef \
			openroad -exit -threads 4 flow/write_spef.tcl > $(FLOW_BUILD)/logs/eco_spef_$(1)_$$corner.log 2>&1 || exit 1; \
	done
endef

eco-run:
	mkdir -p $(ECO_SPEF)
	$(call eco_extract,5_route)
	$(ECO_ENV) ECO_INPUT_DB=$(FLOW_RESULTS)/5_route.odb ECO_OUTPUT_DB=$(FLOW_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(ECO_SPEF)/5_route_slow.spef ECO_FAST_SPEF=$(ECO_SPEF)/5_route_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco.tcl > $(FLOW_BUILD)/logs/eco.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/eco.log; false)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(call eco_extract,6_1_fill)
	$(ECO_ENV) ECO_OUTPUT_DB=$(FLOW_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(ECO_SPEF)/6_1_fill_slow.spef ECO_FAST_SPEF=$(ECO_SPEF)/6_1_fill_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco_after.tcl > $(FLOW_BUILD)/logs/eco_after.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/logs/eco_after.log; false)

# laypnr only warns where a constraint's query finds nothing, so its log is read for that
define check_place
	$(LAYPNR_ENV) FLOW_SCAN_FREE=$(1) CHECK_SDC=$(2) CHECK_NAME=$(3) $(LAYPNR) -exit -threads 4 flow/check_place.tcl \
		> $(FLOW_BUILD)/logs/check_place_$(3).log 2>&1 || (grep FAULT $(FLOW_BUILD)/logs/check_place_$(3).log; false)
	! grep -E "not found|STA-0366" $(FLOW_BUILD)/logs/check_place_$(3).log
	grep "check_place:" $(FLOW_BUILD)/logs/check_place_$(3).log
endef

place-check:
	$(call check_place,1,constraints/khanka_dve_func.sdc,flow)
	$(call check_place,0,constraints/khanka_dve_func.sdc,func)
	$(call check_place,0,constraints/khanka_dve_shift.sdc,shift)

place-timing:
	$(LAYPNR_ENV) FLOW_SCAN_FREE=1 PROJECT_SDC=constraints/khanka_dve_func.sdc $(LAYPNR) -exit -threads 4 flow/place_timing.tcl

place-image:
	$(LAYPNR_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -threads 4 flow/place_image.tcl

floorplan-check:
	$(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --config flow/config.mk

# setup repair at placement with ideal clocks, for reading paths only; the flow repairs after the tree
place-repair:
	$(ORFS) place_repair_timing
	$(LAYPNR_ENV) FLOW_SCAN_FREE=1 PROJECT_SDC=constraints/khanka_dve_func.sdc PLACE_STAGE=3_6_place_repair_timing \
		PLACE_REPORT=place_repaired $(LAYPNR) -exit -threads 4 flow/place_timing.tcl

# the chip's feed points at its TopMetal2 strap pitch over the routed layout,
# which sign-off's drop analysis reads; the check fails on a committed copy that
# another layout would change
FEED_POINTS = signoff/khanka_dve.feed_points.toml
FEED_ARGS = --pitch 37.8 --width 5.0 --first VDD=39.69 --first VSS=20.79
feed-points: $(FLOW_STAMPS)/finish
	$(PYTHON) flow/feed_points.py $(FEED_ARGS) build/flow/results/6_final.def > $(FEED_POINTS)

feed-points-check: $(FLOW_STAMPS)/finish
	mkdir -p $(FLOW_REPORTS)
	$(PYTHON) flow/feed_points.py $(FEED_ARGS) build/flow/results/6_final.def > $(FLOW_REPORTS)/feed_points.toml
	diff -q $(FEED_POINTS) $(FLOW_REPORTS)/feed_points.toml

# the SRAM paths of the routed layout by pin class, on the hand-off parasitics
sram-paths: $(SPEF_slow) $(SPEF_fast)
	$(LAYPNR_ENV) PDK_ROOT=$(PDK_ROOT) FLOW_DIR=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc \
		SRAM_SLOW_SPEF=$(SPEF_slow) SRAM_FAST_SPEF=$(SPEF_fast) SRAM_PATHS_FILE=$(FLOW_REPORTS)/sram_paths.txt \
		$(LAYPNR) -exit -threads 4 flow/sram_paths.tcl > $(FLOW_BUILD)/logs/sram_paths.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/sram_paths.log; false)
	awk '/^(read|pins|worst|scan_en)/ {print; next} /group / {kind = $$1; shown = 0; next} /\((MET|VIOLATED)\)/ && !shown {print "  " kind ": " $$0; shown = 1}' \
		$(FLOW_REPORTS)/sram_paths.txt

# setup path classes of clk below 0.1 ns of slack at each stage that exists
CLASS_STAGES = 3_place 4_cts 5_1_grt 6_final
path-classes:
	for stage in $(CLASS_STAGES); do \
		test -e $(FLOW_RESULTS)/$$stage.odb || continue; \
		$(LAYPNR_ENV) PDK_ROOT=$(PDK_ROOT) FLOW_SCAN_FREE=1 PROJECT_SDC=constraints/khanka_dve_func.sdc CLASS_STAGE=$$stage \
			CLASS_MARGIN=0.1 CLASS_OUT=$(FLOW_REPORTS)/classes_$$stage.json \
			$(LAYPNR) -exit -threads 4 flow/path_classes.tcl > $(FLOW_BUILD)/logs/classes_$$stage.log 2>&1 || exit 1; \
		$(PYTHON) flow/path_classes.py $(FLOW_REPORTS)/classes_$$stage.json --title $$stage \
			> $(FLOW_REPORTS)/classes_$$stage.txt || exit 1; \
		cat $(FLOW_REPORTS)/classes_$$stage.txt; \
	done

# the committed slice plan, from the netlist's register names
slice-plan: $(NETLIST)
	$(PYTHON) flow/slice_plan.py $(NETLIST) $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
		$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > flow/slice_plan.tcl

# checks of the routed design
CHECK_ODB ?= $(FLOW_FINAL_ODB)
CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_SPEF ?= $(HANDOFF)/khanka_dve.spef

grid-check:
	$(LAYPNR_ENV) GRID_ODB=$(CHECK_ODB) GRID_SPEF=$(FLOW_RESULTS)/6_final.spef PROJECT_SDC=constraints/khanka_dve_func.sdc \
		$(LAYPNR) -exit -threads 4 flow/check_grid.tcl > $(FLOW_BUILD)/logs/grid_check.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/grid_check.log; false)
	cat $(FLOW_REPORTS)/grid.txt

stall-check:
	$(LAYPNR_ENV) CHECK_ODB=$(CHECK_ODB) $(LAYPNR) -exit -threads 4 flow/check_stall.tcl

slice-check:
	$(PYTHON) flow/check_slices.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt --def $(CHECK_DEF)

clock-check: $(CHECK_SPEF)
	$(LAYPNR_ENV) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) PROJECT_SDC=constraints/khanka_dve_func.sdc \
		$(LAYPNR) -exit -threads 4 flow/check_clock.tcl

# the spares against the plan that placement made; the plan is made again
# from the globally placed DEF and must be the one the layout used
SPARE_PLAN = $(FLOW_RESULTS)/spare_plan.txt
SPARE_PERTURBED = $(FLOW_BUILD)/spare_checks
spare-check:
	$(PYTHON) flow/spare_plan.py --def $(FLOW_RESULTS)/3_3_place_gp.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef | diff -q $(SPARE_PLAN) -
	$(PYTHON) flow/check_spares.py --plan $(SPARE_PLAN) --def $(CHECK_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

spare-check-fail:
	mkdir -p $(SPARE_PERTURBED)
	for case in missing off_cluster untied output_connected beyond_reach; do \
		$(PYTHON) flow/perturb_spares.py $$case $(CHECK_DEF) $(SPARE_PLAN) \
			$(SPARE_PERTURBED)/$$case.def $(SPARE_PERTURBED)/$$case.txt || exit 1; \
		if $(PYTHON) flow/check_spares.py --plan $(SPARE_PERTURBED)/$$case.txt --def $(SPARE_PERTURBED)/$$case.def \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $(SPARE_PERTURBED)/$$case.log 2>&1; then \
			echo "spare-check-fail: the check passed the $$case case"; exit 1; fi; \
		grep "^spare check:" $(SPARE_PERTURBED)/$$case.log | grep -v "largest\|found" | head -3; \
	done

UTILIZATION_CONFIG ?= flow/config.mk
UTILIZATION_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.def
UTILIZATION_CASES = $(FLOW_BUILD)/utilization_cases
UTILIZATION_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

utilization-check:
	$(PYTHON) flow/check_utilization.py --config $(UTILIZATION_CONFIG) --floorplan $(UTILIZATION_FLOORPLAN) \
		--placed $(FLOW_PLACED_DEF) $(UTILIZATION_LEFS)

# the die that a 2:1 core gives must fail on its ratio, and a setting of
# another aspect on the release's target
utilization-check-fail:
	mkdir -p $(UTILIZATION_CASES)
	$(PYTHON) flow/perturb.py core_first $(FLOW_RESULTS)/2_floorplan.def $(UTILIZATION_CASES)/core_first.def 2.0 \
		$(FLOW_REPORTS)/outline.txt
	if $(PYTHON) flow/check_utilization.py --config flow/config.mk --floorplan $(UTILIZATION_CASES)/core_first.def \
		--placed $(FLOW_PLACED_DEF) $(UTILIZATION_LEFS) > $(UTILIZATION_CASES)/core_first.log; then \
		echo "utilization-check-fail: the die of a 2:1 core passed"; false; fi
	grep "FAIL die ratio" $(UTILIZATION_CASES)/core_first.log
	$(PYTHON) flow/perturb.py config flow/config.mk $(UTILIZATION_CASES)/config.mk
	if $(PYTHON) flow/check_utilization.py --config $(UTILIZATION_CASES)/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(FLOW_PLACED_DEF) $(UTILIZATION_LEFS) > $(UTILIZATION_CASES)/config.log; then \
		echo "utilization-check-fail: a DIE_ASPECT of 1.2 passed"; false; fi
	grep "FAIL DIE_ASPECT" $(UTILIZATION_CASES)/config.log

# scan_en's latest arrival and hold at every clock gate's SCE and every scan
# select against its 30 ns bound, and the same with a 1 ns bound, which must fail
SCE_ENV = $(LAYPNR_ENV) PDK_ROOT=$(PDK_ROOT) FLOW_DIR=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc \
	CHECK_ODB=$(FLOW_FINAL_ODB) CHECK_SLOW_SPEF=$(SPEF_slow) CHECK_FAST_SPEF=$(SPEF_fast)

sce-paths: $(HANDOFF)/khanka_dve.spef $(FLOW_RESULTS)/khanka_dve_fast.spef
	$(SCE_ENV) $(LAYPNR) -exit -threads 4 flow/sce_paths.tcl > $(FLOW_BUILD)/logs/sce_paths.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/sce_paths.log; false)
	grep "^sce:" $(FLOW_BUILD)/logs/sce_paths.log

sce-paths-fail: $(HANDOFF)/khanka_dve.spef $(FLOW_RESULTS)/khanka_dve_fast.spef
	if $(SCE_ENV) SCE_MAX_DELAY=1.0 $(LAYPNR) -exit -threads 4 flow/sce_paths.tcl > $(FLOW_BUILD)/logs/sce_paths_tight.log 2>&1; then \
		echo "sce-paths-fail: a 1 ns bound passed"; false; fi
	grep "^sce: every endpoint" $(FLOW_BUILD)/logs/sce_paths_tight.log
	grep "sce: FAIL, a path from scan_en misses its bound" $(FLOW_BUILD)/logs/sce_paths_tight.log

# hand-off views, each timing view from a session of its own corner
# laypnr has no adjust_rc, so OpenROAD extracts the corners' parasitics from the DEF.
SPEF_slow = $(HANDOFF)/khanka_dve.spef
SPEF_fast = $(FLOW_RESULTS)/khanka_dve_fast.spef

$(SPEF_slow) $(SPEF_fast): $(FLOW_STAMPS)/finish flow/write_spef.tcl
	mkdir -p $(HANDOFF)
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(FLOW_RESULTS)/6_final.def SPEF_CORNER=$(if $(findstring fast,$@),fast,slow) SPEF_FILE=$@ \
		openroad -exit -threads 4 flow/write_spef.tcl > $(FLOW_BUILD)/logs/spef_$(if $(findstring fast,$@),fast,slow).log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/spef_$(if $(findstring fast,$@),fast,slow).log; false)

# laypnr opens each view with a line naming itself and its build, which would
# change the committed copies at every tool update, so the rule writes its own
# (1) first line, (2) view
# the layout revision that the hand-off views name; software sees the same ID
LAYOUT_REVISION = 5.0, 2:1 die for the second chip

define view_file
	{ echo '$(1)'; sed '1{/^\(#\|\/\*\) generated-by: laypnr /d}' $(2).raw; } > $(2)
	rm $(2).raw
endef

$(HANDOFF)/khanka_dve.lef: $(FLOW_STAMPS)/finish flow/write_abstract.tcl
	mkdir -p $(HANDOFF)
	$(LAYPNR_ENV) VIEW_FILE=$@.raw $(LAYPNR) -exit -threads 4 flow/write_abstract.tcl > $(FLOW_BUILD)/logs/abstract.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/abstract.log; false)
	$(call view_file,# khanka_dve layout revision $(LAYOUT_REVISION); written by make handoff; do not edit,$@)

$(HANDOFF)/khanka_dve_%.lib: $(SPEF_slow) $(SPEF_fast) flow/write_timing_view.tcl constraints/khanka_dve_func.sdc
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(HANDOFF)/timing_view_$*.sdc
	$(LAYPNR_ENV) VIEW_FILE=$@.raw VIEW_CORNER=$* VIEW_SDC=$(HANDOFF)/timing_view_$*.sdc VIEW_SPEF=$(SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/write_timing_view.tcl > $(FLOW_BUILD)/logs/timing_view_$*.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/logs/timing_view_$*.log; false)
	rm $(HANDOFF)/timing_view_$*.sdc
	$(call view_file,/* khanka_dve layout revision $(LAYOUT_REVISION); written by make handoff; do not edit */,$@)

$(HANDOFF)/slice_plan.rst: $(FLOW_STAMPS)/finish flow/slice_plan.tcl flow/slice_table.py
	mkdir -p $(HANDOFF)
	$(PYTHON) flow/slice_table.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt \
		--def $(FLOW_RESULTS)/6_final.def > $@ || (rm -f $@; false)

$(HANDOFF)/khanka_dve_spares.txt: $(FLOW_STAMPS)/finish flow/spare_table.py
	mkdir -p $(HANDOFF)
	$(PYTHON) flow/spare_table.py --plan $(FLOW_RESULTS)/spare_plan.txt --def $(FLOW_RESULTS)/6_final.def \
		--written-by "make handoff from the routed DEF of layout revision $(LAYOUT_REVISION) and the placement's spare plan" > $@ \
		|| (rm -f $@; false)

handoff: final $(HANDOFF)/khanka_dve.lef $(HANDOFF)/khanka_dve_slow.lib $(HANDOFF)/khanka_dve_fast.lib \
		$(HANDOFF)/slice_plan.rst $(HANDOFF)/khanka_dve_spares.txt
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/khanka_dve.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/khanka_dve.v
	cp constraints/khanka_dve_func.sdc constraints/khanka_dve_shift.sdc constraints/khanka_dve_capture.sdc \
		flow/slice_plan.tcl $(HANDOFF)/
	ls -l $(HANDOFF)

# picture of the routed design, committed as doc/layout.png
layout-image:
	IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/layout.png FLOW_HOME=$(FLOW_HOME) \
		QT_QPA_PLATFORM=offscreen openroad -exit -threads 4 flow/layout_image.tcl

# the checks must fail on the bad inputs in tests/cases
check-case:
	$(call check_place,0,tests/cases/khanka_dve_$(CASE).sdc,$(CASE))

PERTURBED = /tmp/khanka_checks

checks-fail:
	! $(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --config tests/cases/floorplan_wrong_layer.mk
	! $(MAKE) -f tools/flow.mk check-case CASE=unmatched
	! $(MAKE) -f tools/flow.mk check-case CASE=unconstrained
	$(MAKE) -f tools/flow.mk routed-checks-fail

# the routed design's checks on perturbed copies: a slice register three row
# heights up and another three across, a loaded clock spine, a 6:5 outline, a delay cell on A_MEN and a third
# of the rail stacks west of the column
routed-checks-fail: $(HANDOFF)/khanka_dve.spef
	mkdir -p $(PERTURBED)
	$(PYTHON) flow/perturb.py slice $(FLOW_RESULTS)/6_final.def $(PERTURBED)/slice_up.def 'u_fold_unit.entry_x_q\[5\]' y 3
	$(PYTHON) flow/perturb.py slice $(FLOW_RESULTS)/6_final.def $(PERTURBED)/slice_across.def 'u_fold_unit.entry_x_q\[5\]' x 3
	$(PYTHON) flow/perturb.py spef $(HANDOFF)/khanka_dve.spef $(PERTURBED)/trunk_loaded.spef clk_trunk_root 8000
	$(PYTHON) flow/perturb.py config flow/config.mk $(PERTURBED)/config.mk
	$(LAYPNR_ENV) PERTURB_DIR=$(PERTURBED) $(LAYPNR) -exit -threads 4 flow/perturb_stall.tcl > $(FLOW_BUILD)/logs/perturb_stall.log 2>&1
	$(LAYPNR_ENV) PERTURB_DIR=$(PERTURBED) $(LAYPNR) -exit -threads 4 flow/perturb_grid.tcl > $(FLOW_BUILD)/logs/perturb_grid.log 2>&1
	! $(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(PERTURBED)/slice_up.def
	! $(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(PERTURBED)/slice_across.def
	! $(MAKE) -f tools/flow.mk clock-check CHECK_SPEF=$(PERTURBED)/trunk_loaded.spef
	! $(MAKE) -f tools/flow.mk utilization-check UTILIZATION_CONFIG=$(PERTURBED)/config.mk
	! $(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(PERTURBED)/stall_delay_cell.odb
	! $(MAKE) -f tools/flow.mk grid-check CHECK_ODB=$(PERTURBED)/grid_sparse_stacks.odb

