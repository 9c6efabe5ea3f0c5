# Spare-cell ECO of release 1.2 on the routed database of release 1.1. The
# function is that of 1.1, so the patched copy and its synthesis serve as the
# design; eco/spare_cells/layout.tcl only adds spares and their ties.
SPARE_NAME = spare_cells
SPARE_DIR = eco/$(SPARE_NAME)
SPARE_BUILD = $(CURDIR)/build/eco/$(SPARE_NAME)
SPARE_RESULTS = $(SPARE_BUILD)/results
SPARE_REPORTS = $(SPARE_BUILD)/reports
SPARE_LOGS = $(SPARE_BUILD)/logs
SPARE_STAMPS = $(SPARE_BUILD)/stamps
SPARE_HANDOFF = $(SPARE_BUILD)/handoff
SPARE_VIEWS = views/$(SPARE_NAME)
SPARE_CONFIG = signoff/khanka_dve_$(SPARE_NAME).toml
SPARE_PLAN = $(SPARE_DIR)/plan.txt
SPARE_FINAL = $(SPARE_RESULTS)/6_final.v
SPARE_PERTURBED = /tmp/khanka_spare_checks

.PHONY: spare-plan spare-layout spare spare-handoff spare-views spare-view-check spare-check spare-check-fail \
	spare-equivalence spare-scan-sim spare-checks spare-slack spare-reach

# the plan, generated from the 1.1 layout and committed; make compares the two
$(SPARE_BUILD)/plan.txt: $(ECO_STAMPS)/finish $(SPARE_DIR)/plan.py
	mkdir -p $(SPARE_BUILD)
	$(PYTHON) $(SPARE_DIR)/plan.py --def $(ECO_RESULTS)/6_final.def --sites $(FLOW_REPORTS)/slice_sites.txt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef > $@ || (rm -f $@; false)

spare-plan: $(SPARE_BUILD)/plan.txt
	diff $(SPARE_PLAN) $<

# the ECO on the 1.1 routed database
SPARE_LAYOUT_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_SPEF_slow) $(ECO_SPEF_fast) \
	$(SPARE_PLAN) $(SPARE_DIR)/layout.tcl \
	$(FLOW_REPORTS)/slice_sites.txt flow/fastroute.tcl flow/pre_global_route.tcl flow/eco_timing.tcl flow/fast_rc.tcl \
	flow/eco_after.tcl flow/write_def.tcl flow/write_spef.tcl $(FLOW_CONFIG)
SPARE_LAYOUT_RESULTS = $(addprefix $(SPARE_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_1_fill.def) \
	$(addprefix $(SPARE_REPORTS)/,spare_changes.txt eco_before.txt eco_after.txt)
SPARE_RUN_ENV = FLOW_BUILD=$(SPARE_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
	PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc REPORTS_DIR=$(SPARE_REPORTS) \
	FILL_CELLS="$(call config_value,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

$(SPARE_STAMPS)/layout: $(ECO_STAMPS)/finish $(SPARE_LAYOUT_INPUTS)
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_LOGS) $(SPARE_STAMPS) $(SPARE_BUILD)/objects/eco
	$(call stage,spare-layout,$(SPARE_LAYOUT_INPUTS),$(SPARE_LAYOUT_RESULTS),$(MAKE) -f tools/flow.mk spare-layout-run)

spare-layout-run:
	$(SPARE_RUN_ENV) ECO_START_DB=$(ECO_RESULTS)/6_final.odb SPARE_PLAN=$(CURDIR)/$(SPARE_PLAN) \
		SLICE_SITES=$(FLOW_REPORTS)/slice_sites.txt ECO_SLOW_SPEF=$(ECO_SPEF_slow) ECO_FAST_SPEF=$(ECO_SPEF_fast) \
		ECO_OUTPUT_DB=$(SPARE_RESULTS)/6_1_fill.odb \
		$(LAYPNR) -exit -threads 4 $(SPARE_DIR)/layout.tcl > $(SPARE_LOGS)/spare.log 2>&1 \
		|| (tail -30 $(SPARE_LOGS)/spare.log; false)
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	FLOW_BUILD=$(SPARE_BUILD) FLOW_HOME=$(FLOW_HOME) DEF_STAGE=6_1_fill $(LAYPNR) -exit -threads 4 flow/write_def.tcl \
		> $(SPARE_LOGS)/spare_def.log 2>&1
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(SPARE_RESULTS)/6_1_fill.def SPEF_CORNER=$$corner \
			SPEF_FILE=$(SPARE_BUILD)/objects/eco/6_1_fill_$$corner.spef \
			openroad -exit -threads 4 flow/write_spef.tcl > $(SPARE_LOGS)/spare_spef_$$corner.log 2>&1 || exit 1; \
	done
	$(SPARE_RUN_ENV) ECO_OUTPUT_DB=$(SPARE_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(SPARE_BUILD)/objects/eco/6_1_fill_slow.spef ECO_FAST_SPEF=$(SPARE_BUILD)/objects/eco/6_1_fill_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco_after.tcl > $(SPARE_LOGS)/eco_after.log 2>&1 \
		|| (tail -30 $(SPARE_LOGS)/eco_after.log; false)

# the flow's final report, netlist and GDS merge on the ECO's database
SPARE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(SPARE_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(SPARE_RESULTS) LOG_DIR=$(SPARE_LOGS) REPORTS_DIR=$(SPARE_REPORTS) OBJECTS_DIR=$(SPARE_BUILD)/objects
SPARE_FINISH_INPUTS = $(SPARE_RESULTS)/6_1_fill.odb $(SPARE_RESULTS)/6_1_fill.sdc $(FLOW_CONFIG)
SPARE_FINISH_RESULTS = $(SPARE_LOGS)/6_report.log \
	$(addprefix $(SPARE_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds)

$(SPARE_STAMPS)/finish: $(SPARE_STAMPS)/layout $(SPARE_FINISH_INPUTS)
	$(call stage,spare-finish,$(SPARE_FINISH_INPUTS),$(SPARE_FINISH_RESULTS),cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc \
		&& $(SPARE_ORFS) do-6_report do-gds)

spare-layout: $(SPARE_STAMPS)/layout
	grep -h "^spares:" $(SPARE_LOGS)/spare.log
	grep -h -A4 "^worst slack max" $(SPARE_REPORTS)/eco_after.txt

spare: spare-layout $(SPARE_STAMPS)/finish
	$(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(SPARE_RESULTS)/6_final.odb

# hand-off views of 1.2, each timing view from a session of its own corner
SPARE_SPEF_slow = $(SPARE_HANDOFF)/khanka_dve.spef
SPARE_SPEF_fast = $(SPARE_RESULTS)/khanka_dve_fast.spef

$(SPARE_SPEF_slow) $(SPARE_SPEF_fast): $(SPARE_STAMPS)/finish flow/write_spef.tcl
	mkdir -p $(SPARE_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(SPARE_RESULTS)/6_final.def SPEF_CORNER=$(if $(findstring fast,$@),fast,slow) SPEF_FILE=$@ \
		openroad -exit -threads 4 flow/write_spef.tcl > $(SPARE_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log 2>&1 \
		|| (tail -20 $(SPARE_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log; false)

$(SPARE_HANDOFF)/khanka_dve.lef: $(SPARE_STAMPS)/finish flow/write_abstract.tcl
	mkdir -p $(SPARE_HANDOFF)
	FLOW_BUILD=$(SPARE_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw $(LAYPNR) -exit -threads 4 flow/write_abstract.tcl \
		> $(SPARE_LOGS)/abstract.log 2>&1 || (tail -20 $(SPARE_LOGS)/abstract.log; false)
	$(call view_file,# written by make spare-handoff; do not edit,$@)

$(SPARE_HANDOFF)/khanka_dve_%.lib: $(SPARE_SPEF_slow) $(SPARE_SPEF_fast) flow/write_timing_view.tcl constraints/khanka_dve_func.sdc
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(SPARE_HANDOFF)/timing_view_$*.sdc
	FLOW_BUILD=$(SPARE_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw VIEW_CORNER=$* \
		VIEW_SDC=$(SPARE_HANDOFF)/timing_view_$*.sdc VIEW_SPEF=$(SPARE_SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/write_timing_view.tcl > $(SPARE_LOGS)/timing_view_$*.log 2>&1 \
		|| (tail -20 $(SPARE_LOGS)/timing_view_$*.log; false)
	rm $(SPARE_HANDOFF)/timing_view_$*.sdc
	$(call view_file,/* written by make spare-handoff; do not edit */,$@)

$(SPARE_HANDOFF)/khanka_dve_spares.txt: $(SPARE_STAMPS)/finish flow/spare_table.py $(SPARE_PLAN)
	mkdir -p $(SPARE_HANDOFF)
	$(PYTHON) flow/spare_table.py --plan $(SPARE_PLAN) --def $(SPARE_RESULTS)/6_final.def > $@ || (rm -f $@; false)

$(SPARE_HANDOFF)/slice_plan.rst: $(SPARE_STAMPS)/finish flow/slice_plan.tcl flow/slice_table.py
	mkdir -p $(SPARE_HANDOFF)
	$(PYTHON) flow/slice_table.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt \
		--def $(SPARE_RESULTS)/6_final.def > $@ || (rm -f $@; false)

SPARE_VIEW_FILES = $(addprefix $(SPARE_HANDOFF)/,khanka_dve.lef khanka_dve_slow.lib khanka_dve_fast.lib khanka_dve_spares.txt)

spare-handoff: spare $(SPARE_VIEW_FILES) $(SPARE_HANDOFF)/slice_plan.rst
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_HANDOFF)/khanka_dve.gds
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_HANDOFF)/khanka_dve.v
	cp constraints/khanka_dve_func.sdc constraints/khanka_dve_shift.sdc flow/slice_plan.tcl $(SPARE_HANDOFF)/
	ls -l $(SPARE_HANDOFF)

# committed copies of the 1.2 views
spare-views: $(SPARE_VIEW_FILES)
	mkdir -p $(SPARE_VIEWS)
	cp $^ $(SPARE_VIEWS)/

spare-view-check: spare-handoff
	$(MAKE) -f tools/views.mk view-check FLOW_BUILD=$(SPARE_BUILD) VIEW_BUILD=$(SPARE_BUILD)/views \
		VIEW_LEF=$(SPARE_HANDOFF)/khanka_dve.lef VIEW_LIB_slow=$(SPARE_HANDOFF)/khanka_dve_slow.lib \
		VIEW_LIB_fast=$(SPARE_HANDOFF)/khanka_dve_fast.lib VIEW_SPEF_slow=$(SPARE_SPEF_slow) VIEW_SPEF_fast=$(SPARE_SPEF_fast) \
		VIEW_NETLIST=$(SPARE_FINAL) VIEW_DEF=$(SPARE_RESULTS)/6_final.def

# the spares against their plan
spare-check: $(SPARE_STAMPS)/finish spare-plan
	$(PYTHON) flow/check_spares.py --plan $(SPARE_PLAN) --def $(SPARE_RESULTS)/6_final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

spare-check-fail: $(SPARE_STAMPS)/finish
	mkdir -p $(SPARE_PERTURBED)
	for case in missing off_cluster untied output_connected beyond_reach; do \
		$(PYTHON) flow/perturb_spares.py $$case $(SPARE_RESULTS)/6_final.def $(SPARE_PLAN) \
			$(SPARE_PERTURBED)/$$case.def $(SPARE_PERTURBED)/$$case.txt || exit 1; \
		if $(PYTHON) flow/check_spares.py --plan $(SPARE_PERTURBED)/$$case.txt --def $(SPARE_PERTURBED)/$$case.def \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $(SPARE_PERTURBED)/$$case.log 2>&1; then \
			echo "spare-check-fail: the check passed the $$case case"; exit 1; fi; \
		grep "^spare check:" $(SPARE_PERTURBED)/$$case.log | grep -v "largest\|found" | head -3; \
	done

# equivalence with the patched RTL of 1.1 at test_mode 0 and 1, on its synthesis
spare-equivalence: $(SPARE_STAMPS)/finish $(ECO_NETLIST)
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(SPARE_FINAL) FLOW_BUILD=$(ECO_BUILD) \
		VERIFY_BUILD=$(SPARE_BUILD)/verify VERIFY_RTL="$(ECO_VERIFY_RTL)"
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(SPARE_FINAL) FLOW_BUILD=$(ECO_BUILD) \
		VERIFY_BUILD=$(SPARE_BUILD)/verify VERIFY_RTL="$(ECO_VERIFY_RTL)"

# scan shift through every chain at the lengths of 1.1
spare-scan-sim: $(SPARE_STAMPS)/finish $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) -f tools/verify.mk scan-sim SCAN_NETLIST=$(SPARE_FINAL) SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
		VERIFY_BUILD=$(SPARE_BUILD)/verify FLOW_BUILD=$(SPARE_BUILD)

# own checks on the 1.2 layout; the four-state reset run is that of 1.1's copy
spare-checks: spare-handoff spare-check spare-check-fail spare-equivalence spare-scan-sim eco-xcheck spare-view-check
	$(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(SPARE_RESULTS)/6_final.def
	$(MAKE) -f tools/flow.mk clock-check CHECK_ODB=$(SPARE_RESULTS)/6_final.odb CHECK_SPEF=$(SPARE_SPEF_slow)
	$(PYTHON) flow/check_utilization.py --config flow/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(SPARE_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# setup slack by unit and register on the 1.1 layout, the delay that each kind
# of spare adds with distance on the 1.2 layout, and the registers served
$(SPARE_REPORTS)/register_slack.txt: $(ECO_STAMPS)/finish $(ECO_SPEF_slow) flow/spare_slack.tcl
	mkdir -p $(SPARE_REPORTS) $(SPARE_LOGS)
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_SPEF_slow) PROJECT_SDC=constraints/khanka_dve_func.sdc \
		SLACK_THRESHOLD=1.28 SLACK_FILE=$@ FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads 4 flow/spare_slack.tcl \
		> $(SPARE_LOGS)/spare_slack.log 2>&1 || (rm -f $@; tail -20 $(SPARE_LOGS)/spare_slack.log; false)

spare-slack: $(SPARE_REPORTS)/register_slack.txt
	grep "^unit\|^ports" $(SPARE_LOGS)/spare_slack.log

$(SPARE_REPORTS)/whatif.txt: $(SPARE_STAMPS)/finish flow/spare_whatif.tcl
	CHECK_ODB=$(SPARE_RESULTS)/6_final.odb PROJECT_SDC=constraints/khanka_dve_func.sdc SLACK_THRESHOLD=0.98 \
		FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads 4 flow/spare_whatif.tcl > $(SPARE_LOGS)/spare_whatif.log 2>&1 \
		|| (tail -20 $(SPARE_LOGS)/spare_whatif.log; false)
	grep "^spare what-if" $(SPARE_LOGS)/spare_whatif.log > $@

spare-reach: spare-slack $(SPARE_REPORTS)/whatif.txt
	$(PYTHON) flow/spare_reach.py --slack $(SPARE_REPORTS)/register_slack.txt --def $(SPARE_RESULTS)/6_final.def \
		--whatif $(SPARE_REPORTS)/whatif.txt
