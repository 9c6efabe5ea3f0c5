CAPTURE_BUILD ?= $(CURDIR)/build/capture
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

CAPTURE_NETLIST ?= $(FLOW_BUILD)/results/6_final.v
CAPTURE_REFERENCE ?= $(FLOW_BUILD)/synth/khanka_dve.v
CAPTURE_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
CAPTURE_SEED ?= 1
CAPTURE_RANDOM ?= 256
CAPTURE_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CAPTURE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
CAPTURE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CAPTURE_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# gates whose registers take the SRAM outputs, unknown in the reference
CAPTURE_UNKNOWN = u_tile_ram.u_cg_held_even_rows.u_cell u_tile_ram.u_cg_held_odd_rows.u_cell

# -B keeps bytecode out of tests/
CAPTURE_SCRIPT = $(PYTHON) -B tests/capture/capture.py

.PHONY: capture-sim capture-sim-fail capture-sim-stuck

# loads for netlist $(1) into folder $(2), then the testbench on that netlist
define capture_run
	rm -rf $(2)
	mkdir -p $(2)
	$(CAPTURE_SCRIPT) generate --reference $(CAPTURE_REFERENCE) --netlist $(1) --report $(CAPTURE_REPORT) \
		--liberty $(CAPTURE_LIB) --macro $(CAPTURE_SRAM):A_DOUT $(addprefix --unknown-capture ,$(CAPTURE_UNKNOWN)) \
		--seed $(CAPTURE_SEED) --random-loads $(CAPTURE_RANDOM) --out $(2) > $(2)/generate.log 2>&1; \
		status=$$?; grep -v '^gate ' $(2)/generate.log; exit $$status
	{ echo +define+FUNCTIONAL; \
	  echo $(CAPTURE_SRAM_MODELS)/$(CAPTURE_SRAM).v; \
	  echo $(CAPTURE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo $(CAPTURE_CELLS)/sg13g2_udp.v; \
	  echo -v $(CAPTURE_CELLS)/sg13g2_stdcell.v; \
	  echo $(1); \
	  echo tests/capture/capture_tb.sv; } > $(2)/sim.f
	poppy sim -f $(2)/sim.f -f $(2)/capture.f --top capture_tb --seed 1 --timescale 1ns/1ps -nospecify --threads 4 \
		> $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	grep -h '^capture: [0-9]* loads\|^capture: PASS\|ERROR' $(2)/sim.log | head -20
endef

# Only a run that exits 0, prints PASS and whose unload the check finds equal
# to the reference passes.
capture-sim: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_REPORT)
	$(call capture_run,$(CAPTURE_NETLIST),$(CAPTURE_BUILD)/sim)
	$(CAPTURE_SCRIPT) check --run $(CAPTURE_BUILD)/sim --unload $(CAPTURE_BUILD)/sim/unload.mem \
		--log $(CAPTURE_BUILD)/sim/sim.log --expect pass
	test "$$(cat $(CAPTURE_BUILD)/sim/sim.status)" = 0 && grep -qx 'capture: PASS' $(CAPTURE_BUILD)/sim/sim.log

# a copy of the netlist with every gate's SCE joined to test_mode, as in 4.0,
# whose gates stand open in capture, must fail at the registers behind closed gates alone
capture-sim-fail: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_REPORT)
	$(CAPTURE_SCRIPT) copy --netlist $(CAPTURE_NETLIST) --liberty $(CAPTURE_LIB) --join SCE=test_mode \
		--output $(CAPTURE_BUILD)/test_mode/netlist/6_final.v
	$(call capture_run,$(CAPTURE_BUILD)/test_mode/netlist/6_final.v,$(CAPTURE_BUILD)/test_mode/run)
	test "$$(cat $(CAPTURE_BUILD)/test_mode/run/sim.status)" != 0 && grep -q '^ERROR: .*capture: FAIL' $(CAPTURE_BUILD)/test_mode/run/sim.log
	$(CAPTURE_SCRIPT) check --run $(CAPTURE_BUILD)/test_mode/run --unload $(CAPTURE_BUILD)/test_mode/run/unload.mem \
		--log $(CAPTURE_BUILD)/test_mode/run/sim.log --expect closed

# a copy of the netlist with every gate's enable tied low must fail at the registers behind open gates alone
capture-sim-stuck: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_REPORT)
	$(CAPTURE_SCRIPT) copy --netlist $(CAPTURE_NETLIST) --liberty $(CAPTURE_LIB) --join GATE=low \
		--output $(CAPTURE_BUILD)/stuck/netlist/6_final.v
	$(call capture_run,$(CAPTURE_BUILD)/stuck/netlist/6_final.v,$(CAPTURE_BUILD)/stuck/run)
	test "$$(cat $(CAPTURE_BUILD)/stuck/run/sim.status)" != 0 && grep -q '^ERROR: .*capture: FAIL' $(CAPTURE_BUILD)/stuck/run/sim.log
	$(CAPTURE_SCRIPT) check --run $(CAPTURE_BUILD)/stuck/run --unload $(CAPTURE_BUILD)/stuck/run/unload.mem \
		--log $(CAPTURE_BUILD)/stuck/run/sim.log --expect open
