TB_BUILD ?= build/tb
TB_THREADS ?= 4
# the core clock period, taken from design.json so that it is stated once
ifndef TB_PERIOD_NS
TB_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'))")
endif
TB_BINARY := $(TB_BUILD)/obj/Vkhanka_dve_tb
PDK_ROOT ?= /opt/pdk
TB_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_CELL_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
TB_SOURCES := $(shell grep -v '^ *#' rtl/files.f 2>/dev/null) $(TB_CELL_MODELS) tb/khanka_dve_tb.sv
# KHANKA_STATE_CHECKS compiles the bench's checks on the design's own state, which sign-off's build leaves out
TB_DEFINES := +define+FUNCTIONAL +define+KHANKA_STATE_CHECKS

# one entry per run, plusargs joined by commas
TB_RUNS ?= test=workload test=hit test=keyer,seed=1 test=keyer,seed=2 \
	test=fillready,seed=3 test=fillready,seed=4,ready_high test=program8 \
	test=commit,seed=5 test=edges test=resets,seed=6 test=resets,seed=8 test=cdc,seed=7

# make bench (tools/sim.mk) runs TB_RUNS in the simulator, bench-verilator on the Verilator build
.PHONY: model-test vectors bench-verilator bench-build

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# stale vectors are rewritten, and the target fails so that they get committed
vectors:
	python3 tb/gen_vectors.py --check || { python3 tb/gen_vectors.py; false; }

bench-build: $(TB_BINARY)

$(TB_BINARY): rtl/files.f tb/bench.mk $(TB_SOURCES) $(TB_SRAM_MODELS)
	mkdir -p $(TB_BUILD)/obj $(TB_BUILD)/logs
	verilator --binary --timing --assert -j $(TB_THREADS) --top-module khanka_dve_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(TB_BUILD)/obj -o Vkhanka_dve_tb \
		$(TB_DEFINES) $(TB_SRAM_MODELS) $(TB_SOURCES) > $(TB_BUILD)/logs/build.log 2>&1 || (tail -40 $(TB_BUILD)/logs/build.log; false)

bench-verilator: $(TB_BINARY)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
		log=$(TB_BUILD)/logs/$$run.log; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		begin=$$(date +%s.%N); \
		$(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$begin" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(sed '/^- .*: Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-36s pass %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-36s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|Error\|error' $$log)"; \
			failed=1; \
		fi; \
	done; \
	printf 'all runs %.2f s\n' $$total; \
	grep -h '^FIGURE' $(TB_BUILD)/logs/*.log; \
	exit $$failed

# the same runs as sign-off sees them, from the plusargs in design.json
.PHONY: bench-signoff
bench-signoff:
	signoff run signoff/khanka_dve.toml --only design,bench -j $(TB_THREADS) --out $(TB_BUILD)/signoff
