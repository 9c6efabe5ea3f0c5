# Field-overrun ECO of release 1.1 on the routed database of release 1.0. The
# released sources stay as they are; the patches in eco/field_overrun apply to a
# copy under build/eco, which is synthesized for equivalence and judged by
# signoff/khanka_dve_field_overrun.toml.
ECO_NAME = field_overrun
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = $(CURDIR)/build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_VIEWS = views/$(ECO_NAME)
ECO_CONFIG = signoff/khanka_dve_$(ECO_NAME).toml
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch
ECO_COPIED = rtl constraints model tb tests design.json
ECO_NETLIST = $(ECO_BUILD)/synth/khanka_dve.v
ECO_FINAL = $(ECO_RESULTS)/6_final.v
ECO_PENDING_FLOP = u_cfg_regs.start_pending$$_DFFE_PN0P_

.PHONY: eco-copy eco-synth eco-layout eco eco-checks eco-equivalence eco-equivalence-released eco-scan-sim \
	eco-handoff eco-views eco-view-check eco-ci eco-signoff eco-bench

# patched copy and its design description
$(ECO_STAMPS)/copy: $(ECO_PATCHES) eco/copy_design.py tools/eco.mk $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_STAMPS) $(ECO_LOGS)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py $(ECO_SRC)/design.json build/eco/$(ECO_NAME)/src > $(ECO_BUILD)/design.json
	touch $@

eco-copy: $(ECO_STAMPS)/copy

# synthesis of the copy with the released script, for equivalence and sign-off
$(ECO_NETLIST): $(ECO_STAMPS)/copy tools/synth.tcl
	mkdir -p $(ECO_BUILD)/synth $(ECO_LOGS)
	cd $(ECO_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		gatesyn $(CURDIR)/tools/synth.tcl $(ECO_BUILD)/synth > $(ECO_LOGS)/gatesyn.log 2>&1 \
		|| (tail -40 $(ECO_LOGS)/gatesyn.log; false)

eco-synth: $(ECO_NETLIST)

# the ECO on the 1.0 routed database, on its parasitics of both corners
ECO_LAYOUT_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(SPEF_slow) $(SPEF_fast) \
	$(ECO_DIR)/layout.tcl flow/eco_timing.tcl flow/stall_nets.tcl flow/fastroute.tcl flow/pre_global_route.tcl \
	flow/fast_rc.tcl flow/eco_after.tcl flow/write_def.tcl flow/write_spef.tcl $(FLOW_CONFIG)
ECO_LAYOUT_RESULTS = $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_1_fill.def) \
	$(addprefix $(ECO_REPORTS)/,eco_placed.txt eco_changes.txt eco_after.txt)
ECO_RUN_ENV = $(LAYPNR_ENV) FLOW_DIR=$(CURDIR)/flow PROJECT_SDC=$(CURDIR)/constraints/khanka_dve_func.sdc \
	REPORTS_DIR=$(ECO_REPORTS) FILL_CELLS="$(call config_value,FILL_CELLS)" \
	HOLD_SLACK_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) \
	MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

$(ECO_STAMPS)/layout: $(FLOW_STAMPS)/finish $(ECO_LAYOUT_INPUTS) $(ECO_NETLIST)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_BUILD)/objects/eco
	$(call stage,eco-layout,$(ECO_LAYOUT_INPUTS),$(ECO_LAYOUT_RESULTS),$(MAKE) -f tools/flow.mk eco-layout-run)

eco-layout-run:
	$(ECO_RUN_ENV) ECO_PREFIX=eco_overrun ECO_START_DB=$(FLOW_RESULTS)/6_final.odb \
		ECO_SLOW_SPEF=$(SPEF_slow) ECO_FAST_SPEF=$(SPEF_fast) ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
		$(LAYPNR) -exit -threads 4 $(ECO_DIR)/layout.tcl > $(ECO_LOGS)/eco.log 2>&1 || (tail -30 $(ECO_LOGS)/eco.log; false)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	FLOW_BUILD=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) DEF_STAGE=6_1_fill $(LAYPNR) -exit -threads 4 flow/write_def.tcl \
		> $(ECO_LOGS)/eco_def.log 2>&1
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(ECO_RESULTS)/6_1_fill.def SPEF_CORNER=$$corner \
			SPEF_FILE=$(ECO_BUILD)/objects/eco/6_1_fill_$$corner.spef \
			openroad -exit -threads 4 flow/write_spef.tcl > $(ECO_LOGS)/eco_spef_$$corner.log 2>&1 || exit 1; \
	done
	$(ECO_RUN_ENV) ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
		ECO_SLOW_SPEF=$(ECO_BUILD)/objects/eco/6_1_fill_slow.spef ECO_FAST_SPEF=$(ECO_BUILD)/objects/eco/6_1_fill_fast.spef \
		$(LAYPNR) -exit -threads 4 flow/eco_after.tcl > $(ECO_LOGS)/eco_after.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/eco_after.log; false)

# the flow's final report, netlist and GDS merge on the ECO's database, whose
# constraints are those of 1.0
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(ECO_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_BUILD)/objects
ECO_FINISH_INPUTS = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(FLOW_CONFIG)
ECO_FINISH_RESULTS = $(ECO_LOGS)/6_report.log \
	$(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds)

$(ECO_STAMPS)/finish: $(ECO_STAMPS)/layout $(ECO_FINISH_INPUTS)
	$(call stage,eco-finish,$(ECO_FINISH_INPUTS),$(ECO_FINISH_RESULTS),cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc \
		&& $(ECO_ORFS) do-6_report do-gds)

eco-layout: $(ECO_STAMPS)/layout
	grep -h "^eco:" $(ECO_LOGS)/eco.log
	grep -h -A4 "^worst slack max" $(ECO_REPORTS)/eco_after.txt

eco: eco-layout $(ECO_STAMPS)/finish
	$(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(ECO_RESULTS)/6_final.odb

# hand-off views of 1.1, each timing view from a session of its own corner
ECO_SPEF_slow = $(ECO_HANDOFF)/khanka_dve.spef
ECO_SPEF_fast = $(ECO_RESULTS)/khanka_dve_fast.spef

$(ECO_SPEF_slow) $(ECO_SPEF_fast): $(ECO_STAMPS)/finish flow/write_spef.tcl
	mkdir -p $(ECO_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) SPEF_DEF=$(ECO_RESULTS)/6_final.def SPEF_CORNER=$(if $(findstring fast,$@),fast,slow) SPEF_FILE=$@ \
		openroad -exit -threads 4 flow/write_spef.tcl > $(ECO_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/spef_$(if $(findstring fast,$@),fast,slow).log; false)

$(ECO_HANDOFF)/khanka_dve.lef: $(ECO_STAMPS)/finish flow/write_abstract.tcl
	mkdir -p $(ECO_HANDOFF)
	FLOW_BUILD=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw $(LAYPNR) -exit -threads 4 flow/write_abstract.tcl \
		> $(ECO_LOGS)/abstract.log 2>&1 || (tail -20 $(ECO_LOGS)/abstract.log; false)
	$(call view_file,# written by make eco-handoff; do not edit,$@)

$(ECO_HANDOFF)/khanka_dve_%.lib: $(ECO_SPEF_slow) $(ECO_SPEF_fast) flow/write_timing_view.tcl constraints/khanka_dve_func.sdc
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(ECO_HANDOFF)/timing_view_$*.sdc
	FLOW_BUILD=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_FILE=$@.raw VIEW_CORNER=$* \
		VIEW_SDC=$(ECO_HANDOFF)/timing_view_$*.sdc VIEW_SPEF=$(ECO_SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/write_timing_view.tcl > $(ECO_LOGS)/timing_view_$*.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/timing_view_$*.log; false)
	rm $(ECO_HANDOFF)/timing_view_$*.sdc
	$(call view_file,/* written by make eco-handoff; do not edit */,$@)

$(ECO_HANDOFF)/slice_plan.rst: $(ECO_STAMPS)/finish flow/slice_plan.tcl flow/slice_table.py
	mkdir -p $(ECO_HANDOFF)
	$(PYTHON) flow/slice_table.py --plan flow/slice_plan.tcl --sites $(FLOW_REPORTS)/slice_sites.txt \
		--def $(ECO_RESULTS)/6_final.def > $@ || (rm -f $@; false)

eco-handoff: eco $(ECO_HANDOFF)/khanka_dve.lef $(ECO_HANDOFF)/khanka_dve_slow.lib $(ECO_HANDOFF)/khanka_dve_fast.lib \
		$(ECO_HANDOFF)/slice_plan.rst
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/khanka_dve.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/khanka_dve.v
	cp constraints/khanka_dve_func.sdc constraints/khanka_dve_shift.sdc flow/slice_plan.tcl $(ECO_HANDOFF)/
	ls -l $(ECO_HANDOFF)

# committed copies of the 1.1 abstract and timing views
eco-views: $(ECO_HANDOFF)/khanka_dve.lef $(ECO_HANDOFF)/khanka_dve_slow.lib $(ECO_HANDOFF)/khanka_dve_fast.lib
	mkdir -p $(ECO_VIEWS)
	cp $^ $(ECO_VIEWS)/

eco-view-check: eco-handoff
	$(MAKE) -f tools/views.mk view-check FLOW_BUILD=$(ECO_BUILD) VIEW_BUILD=$(ECO_BUILD)/views \
		VIEW_LEF=$(ECO_HANDOFF)/khanka_dve.lef VIEW_LIB_slow=$(ECO_HANDOFF)/khanka_dve_slow.lib \
		VIEW_LIB_fast=$(ECO_HANDOFF)/khanka_dve_fast.lib VIEW_SPEF_slow=$(ECO_SPEF_slow) VIEW_SPEF_fast=$(ECO_SPEF_fast) \
		VIEW_NETLIST=$(ECO_FINAL) VIEW_DEF=$(ECO_RESULTS)/6_final.def

# equivalence of the ECO netlist: equal to the patched RTL in the functional
# and the capture configuration, and unequal to the released RTL
ECO_VERIFY_RTL = $(addprefix $(ECO_SRC)/,$(shell grep -v '^ *\#' rtl/files.f))

eco-equivalence: $(ECO_STAMPS)/finish $(ECO_NETLIST)
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(ECO_FINAL) FLOW_BUILD=$(ECO_BUILD) \
		VERIFY_BUILD=$(ECO_BUILD)/verify VERIFY_RTL="$(ECO_VERIFY_RTL)"
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(ECO_FINAL) FLOW_BUILD=$(ECO_BUILD) \
		VERIFY_BUILD=$(ECO_BUILD)/verify VERIFY_RTL="$(ECO_VERIFY_RTL)"

# eqcheck's exit 1 is a proved difference; a pass or no answer fails here
eco-equivalence-released: $(ECO_STAMPS)/finish
	if $(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(ECO_FINAL) VERIFY_BUILD=$(ECO_BUILD)/verify_released \
		> $(ECO_LOGS)/equivalence_released.log 2>&1; then \
		echo "eco-equivalence-released: the ECO netlist equals the released RTL"; false; fi
	grep -h "Verdict\|eqcheck exit" $(ECO_LOGS)/equivalence_released.log
	grep -q "eqcheck exit 1" $(ECO_LOGS)/equivalence_released.log

# scan shift through every chain: the chain that holds START_PENDING is one flop longer than in 1.0
$(ECO_REPORTS)/scan_chains.txt: $(FLOW_STAMPS)/finish tests/scan/scan_chains.py
	mkdir -p $(ECO_REPORTS)
	chain=$$($(PYTHON) tests/scan/scan_chains.py $(FLOW_RESULTS)/6_final.v --member '$(ECO_PENDING_FLOP)' \
		| awk '$$1 == "member" { print $$4 }'); \
	test -n "$$chain" && awk -v chain=$$chain '$$1 == "chain" && $$2 == chain { $$6 = $$6 + 1 } { print }' \
		$(FLOW_REPORTS)/scan_chains.txt > $@
	diff $(FLOW_REPORTS)/scan_chains.txt $@ | grep '^>'

eco-scan-sim: $(ECO_STAMPS)/finish $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) -f tools/verify.mk scan-sim SCAN_NETLIST=$(ECO_FINAL) SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
		VERIFY_BUILD=$(ECO_BUILD)/verify FLOW_BUILD=$(ECO_BUILD)

# the four-state reset run on the patched RTL
eco-xcheck: $(ECO_STAMPS)/copy
	cd $(ECO_SRC) && $(MAKE) -f $(CURDIR)/tools/sim.mk xcheck SIM_BUILD=$(ECO_BUILD)/sim

# own checks on the ECO layout
eco-checks: eco-handoff eco-equivalence eco-equivalence-released eco-scan-sim eco-xcheck eco-view-check
	$(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(ECO_RESULTS)/6_final.def
	$(MAKE) -f tools/flow.mk clock-check CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_SPEF_slow)
	$(PYTHON) flow/check_utilization.py --config flow/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(ECO_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# the testbench of the patched copy on the simulator
eco-bench: $(ECO_STAMPS)/copy
	cd $(ECO_SRC) && $(MAKE) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk bench TB_BUILD=$(ECO_BUILD)/tb SIM_BUILD=$(ECO_BUILD)/sim
