SIM_BUILD ?= build/sim
PDK_ROOT ?= /opt/pdk
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: latency xcheck xcheck-negative

$(SIM_BUILD)/latency.f: tests/latency/latency_tb.sv
$(SIM_BUILD)/xcheck.f: tests/xcheck/xcheck_tb.sv

$(SIM_BUILD)/%.f: rtl/files.f
	mkdir -p $(SIM_BUILD)
	{ echo +define+FUNCTIONAL; \
	  echo $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v; \
	  echo $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  echo $(SIM_CELLS)/sg13g2_udp.v; \
	  echo -v $(SIM_CELLS)/sg13g2_stdcell.v; \
	  grep -v '^ *#' rtl/files.f; \
	  echo tests/$*/$*_tb.sv; } > $@

latency: $(SIM_BUILD)/latency.f
	poppy sim -f $< --top latency_tb --seed 1 > $(SIM_BUILD)/latency.log 2>&1; \
	status=$$?; grep -h 'hit latency\|ERROR' $(SIM_BUILD)/latency.log; exit $$status

xcheck: $(SIM_BUILD)/xcheck.f
	poppy sim -f $< --top xcheck_tb --seed 1 > $(SIM_BUILD)/xcheck.log 2>&1; \
	status=$$?; grep -h 'xcheck' $(SIM_BUILD)/xcheck.log | head -20; exit $$status

# the same run with fs_req_ready left unknown must fail
xcheck-negative: $(SIM_BUILD)/xcheck.f
	! poppy sim -f $< --top xcheck_tb --seed 1 +undriven=fs_req_ready > $(SIM_BUILD)/xcheck-negative.log 2>&1
	grep -m1 'unknown control output' $(SIM_BUILD)/xcheck-negative.log
