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

# A run list on one binary: $(1) the binary, $(2) the runs, $(3) the log folder. A failed assertion of the
# design, immediate or concurrent, stops a Verilator run with %Error and status 1 before the bench prints a
# verdict, so a run passes only with BENCH PASS last, status 0 and no error in its log.
define tb_run_list
	@mkdir -p $(3); failed=0; total=0; \
	for run in $(2); do \
		log=$(3)/$$run.log; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		begin=$$(date +%s.%N); \
		$(1) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$begin" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(sed '/^- .*: Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
			printf '%-36s pass %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-36s FAIL %6.2f s  exit %d  %s\n' $$run $$seconds $$status "$$(grep -m1 'BENCH FAIL\|Error\|error\|Assertion' $$log)"; \
			failed=1; \
		fi; \
	done; \
	printf 'all runs %.2f s\n' $$total; \
	exit $$failed
endef

# the bench on a model of the SRAM that shows the written word on A_DOUT after a plain write, where the
# datasheet defines no output, in place of the kit's two model files
TB_PLAIN_WRITE_MODEL := tests/cases/sram_plain_write.v
TB_PLAIN_WRITE_BINARY := $(TB_BUILD)/plain_write/obj/Vkhanka_dve_tb
TB_PLAIN_WRITE_RUNS ?= test=plainwrite test=workload test=hit test=fillready,seed=3 \
	test=fillready,seed=4,ready_high test=program8 test=edges

.PHONY: bench-plain-write shift-entry

$(TB_PLAIN_WRITE_BINARY): rtl/files.f tb/bench.mk $(TB_SOURCES) $(TB_PLAIN_WRITE_MODEL)
	mkdir -p $(TB_BUILD)/plain_write/obj $(TB_BUILD)/plain_write/logs
	verilator --binary --timing --assert -j $(TB_THREADS) --top-module khanka_dve_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(TB_BUILD)/plain_write/obj -o Vkhanka_dve_tb \
		$(TB_DEFINES) $(TB_PLAIN_WRITE_MODEL) $(TB_SOURCES) > $(TB_BUILD)/plain_write/logs/build.log 2>&1 \
		|| (tail -40 $(TB_BUILD)/plain_write/logs/build.log; false)

bench-plain-write: $(TB_PLAIN_WRITE_BINARY)
	$(call tb_run_list,$(TB_PLAIN_WRITE_BINARY),$(TB_PLAIN_WRITE_RUNS),$(TB_BUILD)/plain_write/logs)

# scan shift entered during a fill: at beat 0, at beat 31, at a middle beat, at the seed's beat and with
# the request not yet taken
TB_SHIFT_ENTRY_RUNS ?= test=shiftentry,seed=11,beat=0 test=shiftentry,seed=12,beat=31 \
	test=shiftentry,seed=13,beat=15 test=shiftentry,seed=14 test=shiftentry,seed=15,outstanding

shift-entry: $(TB_BINARY)
	$(call tb_run_list,$(TB_BINARY),$(TB_SHIFT_ENTRY_RUNS),$(TB_BUILD)/shift_entry)
