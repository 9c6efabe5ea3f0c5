# Release 4.1 on the routed 4.0 database: the clock gates' test enable taken
# from scan_en by a metal-only change. The patch in eco/gate_test_enable
# applies to a copy of the 4.0 sources, which is synthesized for equivalence
# and judged by signoff/khanka_dve_gate_test_enable.toml.
GATE_NAME = gate_test_enable
GATE_DIR = eco/$(GATE_NAME)
GATE_BUILD = $(CURDIR)/build/eco/$(GATE_NAME)
GATE_SRC = $(GATE_BUILD)/src
GATE_RESULTS = $(GATE_BUILD)/results
GATE_REPORTS = $(GATE_BUILD)/reports
GATE_LOGS = $(GATE_BUILD)/logs
GATE_STAMPS = $(GATE_BUILD)/stamps
GATE_HANDOFF = $(GATE_BUILD)/handoff
GATE_VIEWS = views/$(GATE_NAME)
GATE_CONFIG = signoff/khanka_dve_$(GATE_NAME).toml
GATE_PATCHES = $(GATE_DIR)/rtl.patch
GATE_COPIED = rtl constraints model tb design.json tests/xcheck
GATE_NETLIST = $(GATE_BUILD)/synth/khanka_dve.v
GATE_FINAL = $(GATE_RESULTS)/6_final.v
GATE_VERIFY_RTL = $(addprefix $(GATE_SRC)/,$(shell grep -v '^ *\#' rtl/files.f))

.PHONY: gate-copy gate-synth

# patched copy of the 4.0 sources and its design description
$(GATE_STAMPS)/copy: $(GATE_PATCHES) eco/copy_design.py $(shell find $(GATE_COPIED) -type f)
	rm -rf $(GATE_SRC)
	mkdir -p $(GATE_SRC) $(GATE_STAMPS) $(GATE_LOGS)
	cp -r --parents $(GATE_COPIED) $(GATE_SRC)/
	for patch in $(GATE_PATCHES); do patch -p1 -s -d $(GATE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py $(GATE_SRC)/design.json build/eco/$(GATE_NAME)/src > $(GATE_BUILD)/design.json
	touch $@

gate-copy: $(GATE_STAMPS)/copy

# synthesis of the copy with the 4.0 script, for equivalence and sign-off
$(GATE_NETLIST): $(GATE_STAMPS)/copy tools/synth.tcl
	mkdir -p $(GATE_BUILD)/synth $(GATE_LOGS)
	cd $(GATE_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		gatesyn $(CURDIR)/tools/synth.tcl $(GATE_BUILD)/synth > $(GATE_LOGS)/gatesyn.log 2>&1 \
		|| (tail -40 $(GATE_LOGS)/gatesyn.log; false)

gate-synth: $(GATE_NETLIST)

# the change on the routed 4.0 database
GATE_LAYOUT_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(SPEF_slow) $(SPEF_fast) \
	$(GATE_DIR)/layout.tcl $(GATE_DIR)/change.tcl flow/fastroute.tcl flow/pre_global_route.tcl flow/eco_timing.tcl \
	flow/fast_rc.tcl flow/eco_after.tcl flow/write_def.tcl flow/write_spef.tcl $(FLOW_CONFIG)
GATE_LAYOUT_RESULTS = $(addprefix $(GATE_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_1_fill.def) \
	$(addprefix $(GATE_REPORTS)/,metal_changes.txt eco_before.txt eco_after.txt)
GATE_RUN_ENV = FLOW_BUILD=$(GATE_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
	PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc REPORTS_DIR=$(GATE_REPORTS) \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

.PHONY: gate-layout gate-layout-run gate

$(GATE_STAMPS)/layout: $(FLOW_STAMPS)/finish $(GATE_LAYOUT_INPUTS)
	mkdir -p $(GATE_RESULTS) $(GATE_REPORTS) $(GATE_LOGS) $(GATE_STAMPS) $(GATE_BUILD)/objects/eco
	$(call stage,gate-layout,$(GATE_LAYOUT_INPUTS),$(GATE_LAYOUT_RESULTS),$(MAKE) -f tools/flow.mk -f tools/gate_test_enable.mk gate-layout-run)

gate-layout-run:
	$(GATE_RUN_ENV) ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(SPEF_slow) \
		ECO_FAST_SPEF=$(SPEF_fast) ECO_OUTPUT_DB=$(GATE_RESULTS)/6_1_fill.odb \
		$(LAYPNR) -exit -threads 4 $(GATE_DIR)/layout.tcl > $(GATE_LOGS)/metal.log 2>&1 \
		|| (tail -30 $(GATE_LOGS)/metal.log; false)
	cp $(FLOW_RESULTS)/6_final.sdc $(GATE_RESULTS)/6_1_fill.sdc
	FLOW_BUILD=$(GATE_BUILD) FLOW_HOME=$(FLOW_HOME) DEF_STAGE=6_1_fill $(LAYPNR) -exit -threads 4 flow/write_def.tcl \
		> $(GATE_LOGS)/metal_def.log 2>&1
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(GATE_RESULTS)/6_1_fill.def SPEF_CORNER=$$corner \
			SPEF_FILE=$(GATE_BUILD)/objects/eco/6_1_fill_$$corner.spef \
			openroad -exit -threads 4 flow/write_spef.tcl > $(GATE_LOGS)/metal_spef_$$corner.log 2>&1 || exit 1; \
	done
	$(GATE_RUN_ENV) ECO_OUTPUT_DB=$(GATE_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(GATE_BUILD)/objects/eco/6_1_fill_slow.spef ECO_FAST_SPEF=$(GATE_BUILD)/objects/eco/6_1_fill_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco_after.tcl > $(GATE_LOGS)/eco_after.log 2>&1 \
		|| (tail -30 $(GATE_LOGS)/eco_after.log; false)

# the flow's final report, netlist and GDS merge on the changed database
GATE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(GATE_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(GATE_RESULTS) LOG_DIR=$(GATE_LOGS) REPORTS_DIR=$(GATE_REPORTS) OBJECTS_DIR=$(GATE_BUILD)/objects
GATE_FINISH_INPUTS = $(GATE_RESULTS)/6_1_fill.odb $(GATE_RESULTS)/6_1_fill.sdc $(FLOW_CONFIG)
GATE_FINISH_RESULTS = $(GATE_LOGS)/6_report.log \
	$(addprefix $(GATE_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds)

$(GATE_STAMPS)/finish: $(GATE_STAMPS)/layout $(GATE_FINISH_INPUTS)
	$(call stage,gate-finish,$(GATE_FINISH_INPUTS),$(GATE_FINISH_RESULTS),cp $(GATE_RESULTS)/6_1_fill.sdc $(GATE_RESULTS)/6_final.sdc \
		&& $(GATE_ORFS) do-6_report do-gds)

gate-layout: $(GATE_STAMPS)/layout
	grep -h "^metal:" $(GATE_LOGS)/metal.log | grep -v " moved from "
	grep -h -A4 "^worst slack max" $(GATE_REPORTS)/eco_after.txt

gate: gate-layout $(GATE_STAMPS)/finish
	$(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(GATE_RESULTS)/6_final.odb

# nets and masks that differ from 4.0
$(GATE_REPORTS)/route_diff.txt: $(GATE_STAMPS)/finish flow/route_diff.py
	$(PYTHON) flow/route_diff.py $(FLOW_RESULTS)/6_final.def $(GATE_RESULTS)/6_final.def > $@ || (cat $@; rm -f $@; false)

gate-layers: $(GATE_REPORTS)/route_diff.txt
	grep "differ" $<

# The masks that differ from 4.0, from the two GDS files layer by layer; a
# list without Metal4 must fail.
GATE_MASKS = Metal2,Via2,Metal3,Via3,Metal4
GATE_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

gate-masks: $(GATE_STAMPS)/finish flow/gds_diff.py
	$(PYTHON) flow/gds_diff.py $(FLOW_RESULTS)/6_final.gds $(GATE_RESULTS)/6_final.gds --map $(GATE_LAYER_MAP) \
		--expect $(GATE_MASKS) > $(GATE_REPORTS)/masks.txt; status=$$?; cat $(GATE_REPORTS)/masks.txt; exit $$status

gate-masks-fail: $(GATE_STAMPS)/finish flow/gds_diff.py
	if $(PYTHON) flow/gds_diff.py $(FLOW_RESULTS)/6_final.gds $(GATE_RESULTS)/6_final.gds --map $(GATE_LAYER_MAP) \
		--expect $(subst $(comma)Metal4,,$(GATE_MASKS)) > $(GATE_REPORTS)/masks_fail.txt; then \
		echo "gate-masks-fail: a list without Metal4 passed"; false; fi
	grep FAIL $(GATE_REPORTS)/masks_fail.txt

# hand-off views of 4.1, each timing view from a session of its own corner
GATE_REVISION = 4.1, clock gate test enable from scan_en
GATE_SPEF_slow = $(GATE_HANDOFF)/khanka_dve.spef
GATE_SPEF_fast = $(GATE_RESULTS)/khanka_dve_fast.spef

$(GATE_SPEF_slow) $(GATE_SPEF_fast): $(GATE_STAMPS)/finish flow/write_spef.tcl
	mkdir -p $(GATE_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(GATE_RESULTS)/6_final.def SPEF_CORNER=$(if $(findstring fast,$@),fast,slow) SPEF_FILE=$@ \
		openroad -exit -threads 4 flow/write_spef.tcl > $(GATE_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log 2>&1 \
		|| (tail -20 $(GATE_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log; false)

$(GATE_HANDOFF)/khanka_dve.lef: $(GATE_STAMPS)/finish flow/write_abstract.tcl
	mkdir -p $(GATE_HANDOFF)
	FLOW_BUILD=$(GATE_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw $(LAYPNR) -exit -threads 4 flow/write_abstract.tcl \
		> $(GATE_LOGS)/abstract.log 2>&1 || (tail -20 $(GATE_LOGS)/abstract.log; false)
	$(call view_file,# khanka_dve layout revision $(GATE_REVISION); written by make gate-handoff; do not edit,$@)

$(GATE_HANDOFF)/khanka_dve_%.lib: $(GATE_SPEF_slow) $(GATE_SPEF_fast) flow/write_timing_view.tcl constraints/khanka_dve_func.sdc
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(GATE_HANDOFF)/timing_view_$*.sdc
	FLOW_BUILD=$(GATE_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw VIEW_CORNER=$* \
		VIEW_SDC=$(GATE_HANDOFF)/timing_view_$*.sdc VIEW_SPEF=$(GATE_SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/write_timing_view.tcl > $(GATE_LOGS)/timing_view_$*.log 2>&1 \
		|| (tail -20 $(GATE_LOGS)/timing_view_$*.log; false)
	rm $(GATE_HANDOFF)/timing_view_$*.sdc
	$(call view_file,/* khanka_dve layout revision $(GATE_REVISION); written by make gate-handoff; do not edit */,$@)

# The spares of the 4.0 plan. Every re-driven point found a scan_en net with
# room within reach, so the change takes no spare and the table marks none.
$(GATE_HANDOFF)/khanka_dve_spares.txt: $(GATE_STAMPS)/finish flow/spare_table.py $(SPARE_PLAN)
	mkdir -p $(GATE_HANDOFF)
	$(PYTHON) flow/spare_table.py --plan $(SPARE_PLAN) --def $(GATE_RESULTS)/6_final.def \
		--written-by "make gate-handoff from the routed DEF of layout revision $(GATE_REVISION) and the placement's spare plan, which the change takes no spare of" \
		> $@ || (rm -f $@; false)

$(GATE_HANDOFF)/slice_plan.rst: $(GATE_STAMPS)/finish flow/slice_plan.tcl flow/slice_table.py
	mkdir -p $(GATE_HANDOFF)
	$(PYTHON) flow/slice_table.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt \
		--def $(GATE_RESULTS)/6_final.def > $@ || (rm -f $@; false)

GATE_VIEW_FILES = $(addprefix $(GATE_HANDOFF)/,khanka_dve.lef khanka_dve_slow.lib khanka_dve_fast.lib khanka_dve_spares.txt)

.PHONY: gate-layers gate-masks gate-masks-fail gate-handoff gate-views gate-view-check gate-equivalence gate-equivalence-released \
	gate-equivalence-capture gate-scan-sim gate-xcheck gate-spare-check gate-spare-check-fail gate-sce-paths \
	gate-pin-check gate-checks gate-sce-paths-fail

gate-handoff: gate $(GATE_VIEW_FILES) $(GATE_HANDOFF)/slice_plan.rst
	cp $(GATE_RESULTS)/6_final.gds $(GATE_HANDOFF)/khanka_dve.gds
	cp $(GATE_RESULTS)/6_final.v $(GATE_HANDOFF)/khanka_dve.v
	cp constraints/khanka_dve_func.sdc constraints/khanka_dve_shift.sdc constraints/khanka_dve_capture.sdc \
		flow/slice_plan.tcl $(GATE_HANDOFF)/
	ls -l $(GATE_HANDOFF)

# committed copies of the 4.1 views
gate-views: $(GATE_VIEW_FILES)
	mkdir -p $(GATE_VIEWS)
	cp $^ $(GATE_VIEWS)/

gate-view-check: gate-handoff
	$(MAKE) -f tools/views.mk view-check FLOW_BUILD=$(GATE_BUILD) VIEW_BUILD=$(GATE_BUILD)/views \
		VIEW_LEF=$(GATE_HANDOFF)/khanka_dve.lef VIEW_LIB_slow=$(GATE_HANDOFF)/khanka_dve_slow.lib \
		VIEW_LIB_fast=$(GATE_HANDOFF)/khanka_dve_fast.lib VIEW_SPEF_slow=$(GATE_SPEF_slow) VIEW_SPEF_fast=$(GATE_SPEF_fast) \
		VIEW_NETLIST=$(GATE_FINAL) VIEW_DEF=$(GATE_RESULTS)/6_final.def

# the pins of the 4.1 abstract against those of 4.0
gate-pin-check: $(GATE_HANDOFF)/khanka_dve.lef
	$(PYTHON) flow/check_pins.py --reference views/khanka_dve.lef --lef $(GATE_HANDOFF)/khanka_dve.lef

# the routed netlist against the 4.1 RTL at test_mode 0 and at test_mode 1,
# scan_en 0 in both, so that the second run proves capture
gate-equivalence: $(GATE_STAMPS)/finish $(GATE_NETLIST)
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(GATE_FINAL) FLOW_BUILD=$(GATE_BUILD) \
		VERIFY_BUILD=$(GATE_BUILD)/verify VERIFY_RTL="$(GATE_VERIFY_RTL)"
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(GATE_FINAL) FLOW_BUILD=$(GATE_BUILD) \
		VERIFY_BUILD=$(GATE_BUILD)/verify VERIFY_RTL="$(GATE_VERIFY_RTL)"

# The 4.1 RTL, synthesized, against the 4.0 RTL: equal at test_mode 0, and at
# test_mode 1 a proved difference at the clock gates' latches and the
# registers behind them alone.
# eqcheck's exit 1 is a proved difference; no answer fails.
GATE_RELEASED_RTL = $(shell grep -v '^ *\#' rtl/files.f)
GATE_POINTS = $(GATE_BUILD)/gated_points.txt

$(GATE_POINTS): $(GATE_NETLIST) $(GATE_DIR)/gated_points.py
	$(PYTHON) $(GATE_DIR)/gated_points.py $(GATE_NETLIST) --gates 58 > $@ || (rm -f $@; false)

gate-equivalence-released: $(GATE_NETLIST)
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(GATE_NETLIST) FLOW_BUILD=$(GATE_BUILD) \
		VERIFY_BUILD=$(GATE_BUILD)/verify_released VERIFY_RTL="$(GATE_RELEASED_RTL)"

gate-equivalence-capture: $(GATE_NETLIST) $(GATE_POINTS)
	-$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(GATE_NETLIST) FLOW_BUILD=$(GATE_BUILD) \
		VERIFY_BUILD=$(GATE_BUILD)/verify_released VERIFY_RTL="$(GATE_RELEASED_RTL)" > $(GATE_LOGS)/equivalence_capture.log 2>&1
	$(PYTHON) tools/eq_points.py --run $(GATE_BUILD)/verify_released/equivalence_test_mode/khanka_dve \
		--log $(GATE_LOGS)/equivalence_capture.log --expect $(GATE_POINTS) | grep -v "^equivalence points: register "
	grep -v ":input$$" $(GATE_POINTS) > $(GATE_BUILD)/gated_points_short.txt
	if $(PYTHON) tools/eq_points.py --run $(GATE_BUILD)/verify_released/equivalence_test_mode/khanka_dve \
		--log $(GATE_LOGS)/equivalence_capture.log --expect $(GATE_BUILD)/gated_points_short.txt \
		> $(GATE_LOGS)/equivalence_capture_short.log; then \
		echo "gate-equivalence-capture: a list without the clock gates' latches passed"; false; fi
	grep FAIL $(GATE_LOGS)/equivalence_capture_short.log | head -3

# scan shift through every chain, at the lengths of 4.0
gate-scan-sim: $(GATE_STAMPS)/finish
	$(PYTHON) tests/scan/scan_chains.py $(GATE_FINAL) --report $(FLOW_REPORTS)/scan_chains.txt > $(GATE_LOGS)/chains.txt \
		|| (cat $(GATE_LOGS)/chains.txt; false)
	$(MAKE) -f tools/verify.mk scan-sim SCAN_NETLIST=$(GATE_FINAL) SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
		VERIFY_BUILD=$(GATE_BUILD)/verify FLOW_BUILD=$(GATE_BUILD)

# the four-state reset run on the 4.1 RTL
gate-xcheck: $(GATE_STAMPS)/copy
	cd $(GATE_SRC) && $(MAKE) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk -o tools/sim.mk xcheck SIM_BUILD=$(GATE_BUILD)/sim

# the spares against their plan on the 4.1 layout, and the same bad copies as for 4.0
gate-spare-check: $(GATE_STAMPS)/finish
	$(MAKE) -f tools/flow.mk spare-check CHECK_DEF=$(GATE_RESULTS)/6_final.def

gate-spare-check-fail: $(GATE_STAMPS)/finish
	$(MAKE) -f tools/flow.mk spare-check-fail CHECK_DEF=$(GATE_RESULTS)/6_final.def SPARE_PERTURBED=$(GATE_BUILD)/spare_checks

# the test enable's latest arrival and its hold, on 4.0 from test_mode and on 4.1 from scan_en
GATE_PATHS_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLOW_DIR=$(CURDIR)/flow \
	PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc

gate-sce-paths: $(GATE_SPEF_slow) $(GATE_SPEF_fast) $(SPEF_slow) $(SPEF_fast)
	$(GATE_PATHS_ENV) CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SLOW_SPEF=$(SPEF_slow) CHECK_FAST_SPEF=$(SPEF_fast) \
		$(LAYPNR) -exit -threads 4 $(GATE_DIR)/sce_paths.tcl > $(GATE_LOGS)/sce_paths_4_0.log 2>&1 \
		|| (tail -20 $(GATE_LOGS)/sce_paths_4_0.log; false)
	$(GATE_PATHS_ENV) CHECK_ODB=$(GATE_RESULTS)/6_final.odb CHECK_SLOW_SPEF=$(GATE_SPEF_slow) CHECK_FAST_SPEF=$(GATE_SPEF_fast) \
		SCE_TIMED=1 $(LAYPNR) -exit -threads 4 $(GATE_DIR)/sce_paths.tcl > $(GATE_LOGS)/sce_paths_4_1.log 2>&1 \
		|| (tail -20 $(GATE_LOGS)/sce_paths_4_1.log; false)
	for release in 4_0 4_1; do echo "release $$release"; grep "^sce:" $(GATE_LOGS)/sce_paths_$$release.log; done

# the same report with a bound of 1 ns from scan_en must fail
gate-sce-paths-fail: $(GATE_SPEF_slow) $(GATE_SPEF_fast)
	if $(GATE_PATHS_ENV) CHECK_ODB=$(GATE_RESULTS)/6_final.odb CHECK_SLOW_SPEF=$(GATE_SPEF_slow) \
		CHECK_FAST_SPEF=$(GATE_SPEF_fast) SCE_TIMED=1 SCE_MAX_DELAY=1.0 $(LAYPNR) -exit -threads 4 $(GATE_DIR)/sce_paths.tcl \
		> $(GATE_LOGS)/sce_paths_tight.log 2>&1; then echo "gate-sce-paths-fail: a 1 ns bound passed"; false; fi
	grep "^sce: every endpoint" $(GATE_LOGS)/sce_paths_tight.log
	grep "sce: FAIL, a path from scan_en misses its bound" $(GATE_LOGS)/sce_paths_tight.log

# picture of the change: the changed nets' wires alone over the cells
GATE_IMAGE_NETS = net1101 net1102 u_cfg_regs._0113_ net1036 scan_en_tree_1_121 scan_en_tree_1_122 scan_en_tree_1_223 \
	scan_en_tree_1_241 scan_en_tree_1_246 scan_en_tree_1_344 scan_en_tree_1_395 scan_en_tree_1_454

.PHONY: gate-image
gate-image: $(GATE_STAMPS)/finish flow/change_image.tcl
	IMAGE_DEF=$(GATE_RESULTS)/6_final.def IMAGE_FILE=$(CURDIR)/doc/layout_4_1_change.png IMAGE_RESOLUTION=0.6 FLOW_HOME=$(FLOW_HOME) \
		PDK_ROOT=$(PDK_ROOT) IMAGE_NETS="$(GATE_IMAGE_NETS)" QT_QPA_PLATFORM=offscreen \
		openroad -exit -threads 4 flow/change_image.tcl > $(GATE_LOGS)/image.log 2>&1 || (tail -20 $(GATE_LOGS)/image.log; false)
