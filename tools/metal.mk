# Metal-only ECO of release 1.3 on the routed database of release 1.2. The
# patches in eco/overrun_swap apply to a copy of the 1.1 sources (those of 1.2),
# which is synthesized for equivalence and judged by
# signoff/khanka_dve_overrun_swap.toml. The layout takes spares of 1.2 and adds,
# removes, moves or resizes no cell.
METAL_NAME = overrun_swap
METAL_DIR = eco/$(METAL_NAME)
METAL_BUILD = $(CURDIR)/build/eco/$(METAL_NAME)
METAL_SRC = $(METAL_BUILD)/src
METAL_RESULTS = $(METAL_BUILD)/results
METAL_REPORTS = $(METAL_BUILD)/reports
METAL_LOGS = $(METAL_BUILD)/logs
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_HANDOFF = $(METAL_BUILD)/handoff
METAL_VIEWS = views/$(METAL_NAME)
METAL_CONFIG = signoff/khanka_dve_$(METAL_NAME).toml
METAL_PATCHES = $(ECO_PATCHES) $(METAL_DIR)/rtl.patch $(METAL_DIR)/model.patch $(METAL_DIR)/tb.patch
METAL_NETLIST = $(METAL_BUILD)/synth/khanka_dve.v
METAL_FINAL = $(METAL_RESULTS)/6_final.v
METAL_USED = $(METAL_DIR)/spares_used.txt
METAL_PERTURBED = /tmp/khanka_metal_checks
METAL_VERIFY_RTL = $(addprefix $(METAL_SRC)/,$(shell grep -v '^ *\#' rtl/files.f))

.PHONY: metal-copy metal-synth metal-cones metal-whatif metal-layout metal metal-handoff metal-views metal-view-check \
	metal-equivalence metal-equivalence-released metal-scan-sim metal-xcheck metal-spare-check metal-spare-check-fail \
	metal-checks metal-bench metal-bench-released metal-bench-mutants metal-model-test metal-layers metal-paths \
	metal-image

# patched copy: the 1.0 sources with the patches of 1.1, then those of 1.3
$(METAL_STAMPS)/copy: $(METAL_PATCHES) eco/copy_design.py tools/metal.mk $(shell find $(ECO_COPIED) -type f)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC) $(METAL_STAMPS) $(METAL_LOGS)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py $(METAL_SRC)/design.json build/eco/$(METAL_NAME)/src > $(METAL_BUILD)/design.json
	touch $@

metal-copy: $(METAL_STAMPS)/copy

metal-model-test: metal-copy
	cd $(METAL_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# synthesis of the copy with the released script, for equivalence and sign-off
$(METAL_NETLIST): $(METAL_STAMPS)/copy tools/synth.tcl
	mkdir -p $(METAL_BUILD)/synth $(METAL_LOGS)
	cd $(METAL_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		gatesyn $(CURDIR)/tools/synth.tcl $(METAL_BUILD)/synth > $(METAL_LOGS)/gatesyn.log 2>&1 \
		|| (tail -40 $(METAL_LOGS)/gatesyn.log; false)

metal-synth: $(METAL_NETLIST)

# The registers whose next state the change alters: the 1.2 routed netlist
# against the 1.3 RTL. eqcheck's exit 1 is a proved difference; the points
# that differ must be exactly those that the change lists.
metal-cones: $(SPARE_STAMPS)/finish $(METAL_NETLIST)
	-$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(SPARE_FINAL) FLOW_BUILD=$(METAL_BUILD) \
		VERIFY_BUILD=$(METAL_BUILD)/cones VERIFY_RTL="$(METAL_VERIFY_RTL)" > $(METAL_LOGS)/cones.log 2>&1
	$(PYTHON) flow/eq_points.py --run $(METAL_BUILD)/cones/equivalence/6_final \
		--log $(METAL_LOGS)/cones.log --expect $(METAL_DIR)/changed_points.txt

# Setup slack of the changed paths before and after the edit, with placement
# estimates at the slow corner. A spare is taken within the spare plan's reach
# of what it joins, measured to the nearest shape of each net's wire, and the
# change is routed on Metal1 to Metal3.
METAL_REACH_UM = 165
METAL_TOP_LAYER = Metal3

$(METAL_REPORTS)/whatif.txt: $(SPARE_STAMPS)/finish $(METAL_DIR)/whatif.tcl $(METAL_DIR)/change.tcl
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	CHECK_ODB=$(SPARE_RESULTS)/6_final.odb PROJECT_SDC=constraints/khanka_dve_func.sdc FLOW_HOME=$(FLOW_HOME) \
		PDK_ROOT=$(PDK_ROOT) METAL_REACH_UM=$(METAL_REACH_UM) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
		$(LAYPNR) -exit -threads 4 $(METAL_DIR)/whatif.tcl > $(METAL_LOGS)/whatif.log 2>&1 \
		|| (tail -20 $(METAL_LOGS)/whatif.log; false)
	grep "^metal" $(METAL_LOGS)/whatif.log > $@

metal-whatif: $(METAL_REPORTS)/whatif.txt
	cat $<

# the ECO on the 1.2 routed database
METAL_LAYOUT_INPUTS = $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc $(SPARE_SPEF_slow) $(SPARE_SPEF_fast) \
	$(METAL_DIR)/layout.tcl $(METAL_DIR)/change.tcl flow/fastroute.tcl flow/pre_global_route.tcl flow/eco_timing.tcl \
	flow/fast_rc.tcl flow/eco_after.tcl flow/write_def.tcl flow/write_spef.tcl $(FLOW_CONFIG)
METAL_LAYOUT_RESULTS = $(addprefix $(METAL_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_1_fill.def) \
	$(addprefix $(METAL_REPORTS)/,metal_changes.txt eco_before.txt eco_after.txt)
METAL_RUN_ENV = FLOW_BUILD=$(METAL_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
	PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc REPORTS_DIR=$(METAL_REPORTS) \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

$(METAL_STAMPS)/layout: $(SPARE_STAMPS)/finish $(METAL_LAYOUT_INPUTS)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(METAL_STAMPS) $(METAL_BUILD)/objects/eco
	$(call stage,metal-layout,$(METAL_LAYOUT_INPUTS),$(METAL_LAYOUT_RESULTS),$(MAKE) -f tools/flow.mk metal-layout-run)

metal-layout-run:
	$(METAL_RUN_ENV) ECO_START_DB=$(SPARE_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(SPARE_SPEF_slow) \
		ECO_FAST_SPEF=$(SPARE_SPEF_fast) ECO_OUTPUT_DB=$(METAL_RESULTS)/6_1_fill.odb \
		METAL_REACH_UM=$(METAL_REACH_UM) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
		$(LAYPNR) -exit -threads 4 $(METAL_DIR)/layout.tcl > $(METAL_LOGS)/metal.log 2>&1 \
		|| (tail -30 $(METAL_LOGS)/metal.log; false)
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	FLOW_BUILD=$(METAL_BUILD) FLOW_HOME=$(FLOW_HOME) DEF_STAGE=6_1_fill $(LAYPNR) -exit -threads 4 flow/write_def.tcl \
		> $(METAL_LOGS)/metal_def.log 2>&1
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(METAL_RESULTS)/6_1_fill.def SPEF_CORNER=$$corner \
			SPEF_FILE=$(METAL_BUILD)/objects/eco/6_1_fill_$$corner.spef \
			openroad -exit -threads 4 flow/write_spef.tcl > $(METAL_LOGS)/metal_spef_$$corner.log 2>&1 || exit 1; \
	done
	$(METAL_RUN_ENV) ECO_OUTPUT_DB=$(METAL_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(METAL_BUILD)/objects/eco/6_1_fill_slow.spef ECO_FAST_SPEF=$(METAL_BUILD)/objects/eco/6_1_fill_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco_after.tcl > $(METAL_LOGS)/eco_after.log 2>&1 \
		|| (tail -30 $(METAL_LOGS)/eco_after.log; false)

# the flow's final report, netlist and GDS merge on the ECO's database
METAL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(METAL_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_LOGS) REPORTS_DIR=$(METAL_REPORTS) OBJECTS_DIR=$(METAL_BUILD)/objects
METAL_FINISH_INPUTS = $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc $(FLOW_CONFIG)
METAL_FINISH_RESULTS = $(METAL_LOGS)/6_report.log \
	$(addprefix $(METAL_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds)

$(METAL_STAMPS)/finish: $(METAL_STAMPS)/layout $(METAL_FINISH_INPUTS)
	$(call stage,metal-finish,$(METAL_FINISH_INPUTS),$(METAL_FINISH_RESULTS),cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc \
		&& $(METAL_ORFS) do-6_report do-gds)

metal-layout: $(METAL_STAMPS)/layout
	grep -h "^metal:" $(METAL_LOGS)/metal.log | grep -v " moved from "
	grep -h -A4 "^worst slack max" $(METAL_REPORTS)/eco_after.txt

metal: metal-layout $(METAL_STAMPS)/finish
	$(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(METAL_RESULTS)/6_final.odb

# nets and masks that differ from 1.2
$(METAL_REPORTS)/route_diff.txt: $(METAL_STAMPS)/finish flow/route_diff.py
	$(PYTHON) flow/route_diff.py $(SPARE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def > $@ || (cat $@; rm -f $@; false)

metal-layers: $(METAL_REPORTS)/route_diff.txt
	grep "differ" $<

# picture of the OVERRUN change: its nets' wires alone over the cells
METAL_IMAGE_NETS = eco_swap_start_event eco_swap_set_n eco_swap_overrun_next eco_overrun_overrun_set_n \
	eco_overrun_overrun_keep_n

metal-image: $(METAL_STAMPS)/finish flow/change_image.tcl
	IMAGE_DEF=$(METAL_RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/layout_1_3_change.png FLOW_HOME=$(FLOW_HOME) \
		PDK_ROOT=$(PDK_ROOT) IMAGE_NETS="$(METAL_IMAGE_NETS)" QT_QPA_PLATFORM=offscreen \
		openroad -exit -threads 4 flow/change_image.tcl > $(METAL_LOGS)/image.log 2>&1 || (tail -20 $(METAL_LOGS)/image.log; false)

# hand-off views of 1.3, each timing view from a session of its own corner
METAL_SPEF_slow = $(METAL_HANDOFF)/khanka_dve.spef
METAL_SPEF_fast = $(METAL_RESULTS)/khanka_dve_fast.spef

$(METAL_SPEF_slow) $(METAL_SPEF_fast): $(METAL_STAMPS)/finish flow/write_spef.tcl
	mkdir -p $(METAL_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(METAL_RESULTS)/6_final.def SPEF_CORNER=$(if $(findstring fast,$@),fast,slow) SPEF_FILE=$@ \
		openroad -exit -threads 4 flow/write_spef.tcl > $(METAL_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log 2>&1 \
		|| (tail -20 $(METAL_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log; false)

# setup and hold of the changed paths on the extracted layouts of 1.2 and 1.3
METAL_PATHS_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLOW_DIR=$(CURDIR)/flow \
	PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc

metal-paths: $(METAL_STAMPS)/finish $(METAL_SPEF_slow) $(METAL_SPEF_fast) $(SPARE_SPEF_slow) $(SPARE_SPEF_fast)
	$(METAL_PATHS_ENV) CHECK_ODB=$(SPARE_RESULTS)/6_final.odb CHECK_SLOW_SPEF=$(SPARE_SPEF_slow) \
		CHECK_FAST_SPEF=$(SPARE_SPEF_fast) $(LAYPNR) -exit -threads 4 $(METAL_DIR)/paths.tcl > $(METAL_LOGS)/paths_1_2.log 2>&1 \
		|| (tail -20 $(METAL_LOGS)/paths_1_2.log; false)
	$(METAL_PATHS_ENV) CHECK_ODB=$(METAL_RESULTS)/6_final.odb CHECK_SLOW_SPEF=$(METAL_SPEF_slow) \
		CHECK_FAST_SPEF=$(METAL_SPEF_fast) $(LAYPNR) -exit -threads 4 $(METAL_DIR)/paths.tcl > $(METAL_LOGS)/paths_1_3.log 2>&1 \
		|| (tail -20 $(METAL_LOGS)/paths_1_3.log; false)
	for release in 1_2 1_3; do echo "release $$release"; grep "^metal paths" $(METAL_LOGS)/paths_$$release.log; done

$(METAL_HANDOFF)/khanka_dve.lef: $(METAL_STAMPS)/finish flow/write_abstract.tcl
	mkdir -p $(METAL_HANDOFF)
	FLOW_BUILD=$(METAL_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw $(LAYPNR) -exit -threads 4 flow/write_abstract.tcl \
		> $(METAL_LOGS)/abstract.log 2>&1 || (tail -20 $(METAL_LOGS)/abstract.log; false)
	$(call view_file,# written by make metal-handoff; do not edit,$@)

$(METAL_HANDOFF)/khanka_dve_%.lib: $(METAL_SPEF_slow) $(METAL_SPEF_fast) flow/write_timing_view.tcl constraints/khanka_dve_func.sdc
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(METAL_HANDOFF)/timing_view_$*.sdc
	FLOW_BUILD=$(METAL_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw VIEW_CORNER=$* \
		VIEW_SDC=$(METAL_HANDOFF)/timing_view_$*.sdc VIEW_SPEF=$(METAL_SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/write_timing_view.tcl > $(METAL_LOGS)/timing_view_$*.log 2>&1 \
		|| (tail -20 $(METAL_LOGS)/timing_view_$*.log; false)
	rm $(METAL_HANDOFF)/timing_view_$*.sdc
	$(call view_file,/* written by make metal-handoff; do not edit */,$@)

$(METAL_HANDOFF)/khanka_dve_spares.txt: $(METAL_STAMPS)/finish flow/spare_table.py $(SPARE_PLAN) $(METAL_USED)
	mkdir -p $(METAL_HANDOFF)
	$(PYTHON) flow/spare_table.py --plan $(SPARE_PLAN) --def $(METAL_RESULTS)/6_final.def --used $(METAL_USED) \
		--written-by "make metal-handoff from the routed DEF, eco/spare_cells/plan.txt and $(METAL_USED)" > $@ \
		|| (rm -f $@; false)

$(METAL_HANDOFF)/slice_plan.rst: $(METAL_STAMPS)/finish flow/slice_plan.tcl flow/slice_table.py
	mkdir -p $(METAL_HANDOFF)
	$(PYTHON) flow/slice_table.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt \
		--def $(METAL_RESULTS)/6_final.def > $@ || (rm -f $@; false)

METAL_VIEW_FILES = $(addprefix $(METAL_HANDOFF)/,khanka_dve.lef khanka_dve_slow.lib khanka_dve_fast.lib khanka_dve_spares.txt)

metal-handoff: metal $(METAL_VIEW_FILES) $(METAL_HANDOFF)/slice_plan.rst
	cp $(METAL_RESULTS)/6_final.gds $(METAL_HANDOFF)/khanka_dve.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_HANDOFF)/khanka_dve.v
	cp constraints/khanka_dve_func.sdc constraints/khanka_dve_shift.sdc flow/slice_plan.tcl $(METAL_HANDOFF)/
	ls -l $(METAL_HANDOFF)

# committed copies of the 1.3 views
metal-views: $(METAL_VIEW_FILES)
	mkdir -p $(METAL_VIEWS)
	cp $^ $(METAL_VIEWS)/

metal-view-check: metal-handoff
	$(MAKE) -f tools/views.mk view-check FLOW_BUILD=$(METAL_BUILD) VIEW_BUILD=$(METAL_BUILD)/views \
		VIEW_LEF=$(METAL_HANDOFF)/khanka_dve.lef VIEW_LIB_slow=$(METAL_HANDOFF)/khanka_dve_slow.lib \
		VIEW_LIB_fast=$(METAL_HANDOFF)/khanka_dve_fast.lib VIEW_SPEF_slow=$(METAL_SPEF_slow) VIEW_SPEF_fast=$(METAL_SPEF_fast) \
		VIEW_NETLIST=$(METAL_FINAL) VIEW_DEF=$(METAL_RESULTS)/6_final.def

# equivalence of the routed netlist with the 1.3 RTL at test_mode 0 and 1
metal-equivalence: $(METAL_STAMPS)/finish $(METAL_NETLIST)
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(METAL_FINAL) FLOW_BUILD=$(METAL_BUILD) \
		VERIFY_BUILD=$(METAL_BUILD)/verify VERIFY_RTL="$(METAL_VERIFY_RTL)"
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(METAL_FINAL) FLOW_BUILD=$(METAL_BUILD) \
		VERIFY_BUILD=$(METAL_BUILD)/verify VERIFY_RTL="$(METAL_VERIFY_RTL)"

# against the 1.2 RTL, the routed netlist must differ at exactly the changed points
metal-equivalence-released: $(METAL_STAMPS)/finish $(ECO_NETLIST)
	-$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(METAL_FINAL) FLOW_BUILD=$(ECO_BUILD) \
		VERIFY_BUILD=$(METAL_BUILD)/verify_released VERIFY_RTL="$(ECO_VERIFY_RTL)" > $(METAL_LOGS)/equivalence_released.log 2>&1
	$(PYTHON) flow/eq_points.py --run $(METAL_BUILD)/verify_released/equivalence/6_final \
		--log $(METAL_LOGS)/equivalence_released.log --expect $(METAL_DIR)/changed_points.txt
	if $(PYTHON) flow/eq_points.py --run $(METAL_BUILD)/verify_released/equivalence/6_final \
		--log $(METAL_LOGS)/equivalence_released.log --expect tests/cases/metal_points_missing.txt \
		> $(METAL_LOGS)/equivalence_released_fail.log; then \
		echo "metal-equivalence-released: a list without OVERRUN passed"; false; fi
	grep FAIL $(METAL_LOGS)/equivalence_released_fail.log

# scan shift through every chain at the lengths of 1.1 and 1.2
metal-scan-sim: $(METAL_STAMPS)/finish $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) -f tools/verify.mk scan-sim SCAN_NETLIST=$(METAL_FINAL) SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
		VERIFY_BUILD=$(METAL_BUILD)/verify FLOW_BUILD=$(METAL_BUILD)

# the four-state reset run on the 1.3 RTL
metal-xcheck: $(METAL_STAMPS)/copy
	cd $(METAL_SRC) && $(MAKE) -f $(CURDIR)/tools/sim.mk -o tools/sim.mk xcheck SIM_BUILD=$(METAL_BUILD)/sim

# the spares against their plan, with the ones that 1.3 uses wired as listed
metal-spare-check: $(METAL_STAMPS)/finish spare-plan
	$(PYTHON) flow/check_spares.py --plan $(SPARE_PLAN) --used $(METAL_USED) --def $(METAL_RESULTS)/6_final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

metal-spare-check-fail: $(METAL_STAMPS)/finish
	mkdir -p $(METAL_PERTURBED)
	for case in used_rewired unused_untied; do \
		$(PYTHON) flow/perturb_spares.py $$case $(METAL_RESULTS)/6_final.def $(SPARE_PLAN) \
			$(METAL_PERTURBED)/$$case.def $(METAL_PERTURBED)/$$case.txt --used $(METAL_USED) || exit 1; \
		if $(PYTHON) flow/check_spares.py --plan $(SPARE_PLAN) --used $(METAL_USED) --def $(METAL_PERTURBED)/$$case.def \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $(METAL_PERTURBED)/$$case.log 2>&1; then \
			echo "metal-spare-check-fail: the check passed the $$case case"; exit 1; fi; \
		grep "^spare check: FAIL" $(METAL_PERTURBED)/$$case.log | head -2; \
	done

# the testbench of 1.3 on the simulator, and on the 1.2 RTL, where exactly the
# cases of the new rule and the new ID fail
METAL_SIM = $(MAKE) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk -o tools/sim.mk
metal_comma := ,
METAL_BENCH_RUNS = $(addsuffix $(metal_comma)max_errors=50,$(TB_RUNS))

metal-bench: $(METAL_STAMPS)/copy
	cd $(METAL_SRC) && $(METAL_SIM) bench TB_BUILD=$(METAL_BUILD)/tb SIM_BUILD=$(METAL_BUILD)/sim

METAL_RELEASED = $(METAL_BUILD)/released
metal-bench-released: $(METAL_STAMPS)/copy $(ECO_STAMPS)/copy
	rm -rf $(METAL_RELEASED)
	mkdir -p $(METAL_RELEASED)
	cp -r $(ECO_SRC)/. $(METAL_RELEASED)/
	cp $(METAL_SRC)/tb/khanka_dve_tb.sv $(METAL_RELEASED)/tb/
	-cd $(METAL_RELEASED) && $(METAL_SIM) bench TB_BUILD=$(METAL_RELEASED)/build/tb \
		SIM_BUILD=$(METAL_RELEASED)/build/sim TB_RUNS="$(METAL_BENCH_RUNS)" > $(METAL_LOGS)/bench_released.log 2>&1
	cat $(METAL_LOGS)/bench_released.log
	$(PYTHON) flow/bench_misses.py --logs $(METAL_RELEASED)/build/tb/poppy/logs --expect $(METAL_DIR)/released_misses.txt
	sed '$$d' $(METAL_DIR)/released_misses.txt > $(METAL_RELEASED)/one_miss_short.txt
	if $(PYTHON) flow/bench_misses.py --logs $(METAL_RELEASED)/build/tb/poppy/logs \
		--expect $(METAL_RELEASED)/one_miss_short.txt > $(METAL_RELEASED)/one_miss_short.log; then \
		echo "metal-bench-released: a list one miss short passed"; false; fi
	grep FAIL $(METAL_RELEASED)/one_miss_short.log

# checks of the new set term: each mutant of it must fail the bench
metal-bench-mutants: $(METAL_STAMPS)/copy
	cd $(METAL_SRC) && $(METAL_SIM) bench-mutants BENCH_MUTANTS=$(CURDIR)/tests/cases/metal_mutants.txt \
		TB_BUILD=$(METAL_BUILD)/tb SIM_BUILD=$(METAL_BUILD)/sim

# own checks on the 1.3 layout
metal-checks: metal-handoff metal-layers metal-spare-check metal-spare-check-fail metal-equivalence \
		metal-equivalence-released metal-scan-sim metal-xcheck metal-view-check metal-bench-released metal-bench-mutants
	$(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(METAL_RESULTS)/6_final.def
	$(MAKE) -f tools/flow.mk clock-check CHECK_ODB=$(METAL_RESULTS)/6_final.odb CHECK_SPEF=$(METAL_SPEF_slow)
	$(PYTHON) flow/check_utilization.py --config flow/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(METAL_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
