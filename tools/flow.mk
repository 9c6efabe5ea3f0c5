FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYPNR = /usr/local/bin/laypnr
PYTHON ?= python3

RTL_FILES = $(shell cat rtl/files.f)
NETLIST = $(FLOW_BUILD)/synth/khanka_dve.v
LAYPNR_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME)

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place-check place-timing place-image place-repair floorplan-check cts slice-plan route final check-case checks-fail

synth: $(FLOW_RESULTS)/1_2_yosys.v

$(NETLIST): $(RTL_FILES) rtl/files.f constraints/khanka_dve_func.sdc tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		gatesyn tools/synth.tcl $(FLOW_BUILD)/synth > $(FLOW_BUILD)/logs/gatesyn.log 2>&1 \
		|| (tail -40 $(FLOW_BUILD)/logs/gatesyn.log; false)

# a new netlist restarts the layout, since the flow is told never to remake it
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/reports
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp constraints/khanka_dve_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/cell_counts.py $(NETLIST) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(FLOW_BUILD)/reports/cell_counts.txt
	cat $(FLOW_BUILD)/reports/cell_counts.txt

floorplan: synth
	$(ORFS) floorplan

place: synth
	$(ORFS) place
	$(LAYPNR_ENV) DEF_STAGE=2_floorplan $(LAYPNR) -exit -threads 4 flow/write_def.tcl
	$(LAYPNR_ENV) DEF_STAGE=3_place $(LAYPNR) -exit -threads 4 flow/write_def.tcl
	$(MAKE) -f tools/flow.mk place-check place-timing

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

route: place
	$(ORFS) route

final: route
	$(ORFS) finish
	$(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --config flow/config.mk --def $(FLOW_RESULTS)/6_final.def

# setup repair at placement with ideal clocks, for reading paths only; the flow repairs after the tree
place-repair:
	$(ORFS) place_repair_timing
	$(LAYPNR_ENV) FLOW_SCAN_FREE=1 PROJECT_SDC=constraints/khanka_dve_func.sdc PLACE_STAGE=3_6_place_repair_timing \
		PLACE_REPORT=place_repaired $(LAYPNR) -exit -threads 4 flow/place_timing.tcl

cts: place
	$(ORFS) cts

# the committed slice plan, from the netlist's register names
slice-plan: $(NETLIST)
	$(PYTHON) flow/slice_plan.py $(NETLIST) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
		$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > flow/slice_plan.tcl

# the checks must fail on the bad inputs in tests/cases
check-case:
	$(call check_place,0,tests/cases/khanka_dve_$(CASE).sdc,$(CASE))

checks-fail:
	! $(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --config tests/cases/floorplan_wrong_layer.mk
	! $(MAKE) -f tools/flow.mk check-case CASE=unmatched
	! $(MAKE) -f tools/flow.mk check-case CASE=unconstrained
