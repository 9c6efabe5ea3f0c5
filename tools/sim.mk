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
	  echo $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v; \
	  echo $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo $(SIM_CELLS)/sg13g2_udp.v; \
	  echo -v $(SIM_CELLS)/sg13g2_stdcell.v; \
	  grep -v '^ *#' rtl/files.f; \
	  echo tests/$*/$*_tb.sv; } > $@

latency: $(SIM_BUILD)/latency.f
	poppy sim -f $< --top latency_tb --seed 1 +period_ns=$(TB_PERIOD_NS) > $(SIM_BUILD)/latency.log 2>&1; \
	status=$$?; grep -h '^latency: \|hit latency\|ERROR' $(SIM_BUILD)/latency.log; exit $$status

xcheck: $(SIM_BUILD)/xcheck.f
	poppy sim -f $< --top xcheck_tb --seed 1 +period_ns=$(TB_PERIOD_NS) > $(SIM_BUILD)/xcheck.log 2>&1; \
	status=$$?; grep -h 'xcheck' $(SIM_BUILD)/xcheck.log | head -20; exit $$status

# the same run with fs_req_ready left unknown must fail
xcheck-negative: $(SIM_BUILD)/xcheck.f
	! poppy sim -f $< --top xcheck_tb --seed 1 +period_ns=$(TB_PERIOD_NS) +undriven=fs_req_ready > $(SIM_BUILD)/xcheck-negative.log 2>&1
	grep -m1 'unknown control output' $(SIM_BUILD)/xcheck-negative.log

# Unknown words in banks that are never read: the first field after power-up takes integer points
# of one bank's parity, so the other three banks keep the word from power-up at weight 0. One run
# per bank, on the four-state list of xcheck, must end with "x_weight_top: PASS".
XWEIGHT_BANKS = 0 1 2 3
XWEIGHT_SIM = poppy sim --top x_weight_top --seed 1 +period_ns=$(TB_PERIOD_NS)

.PHONY: xweight xweight-negative

$(SIM_BUILD)/xweight/xweight.f: $(SIM_BUILD)/xcheck.f tests/cases/x_weight_top.sv
	mkdir -p $(@D)
	sed 's|^tests/xcheck/xcheck_tb.sv$$|tests/cases/x_weight_top.sv|' $< > $@
	grep -qx tests/cases/x_weight_top.sv $@

xweight: $(SIM_BUILD)/xweight/xweight.f
	@failed=0; \
	for bank in $(XWEIGHT_BANKS); do \
		log=$(SIM_BUILD)/xweight/bank$$bank.log; \
		$(XWEIGHT_SIM) -f $< +bank=$$bank > $$log 2>&1; \
		status=$$?; \
		grep -h '^x_weight_top: [0-9]' $$log; \
		if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^x_weight_top: PASS' && ! grep -q 'x_weight_top: FAIL' $$log; then \
			tail -n 1 $$log; \
		else \
			echo "bank $$bank: FAIL exit $$status: $$(grep -m1 'x_weight_top: FAIL\|rror' $$log | cut -c1-160)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Copies of the resampler with one weight-0 guard taken out must fail on an unknown pixel in the
# runs of the banks named: the weight 0 or 16 choice of row_sum, or the mask of either row.
xweight-negative: $(SIM_BUILD)/xweight/xweight.f
	@failed=0; \
	negative() { \
		name=$$1; change=$$2; banks=$$3; \
		dir=$(SIM_BUILD)/xweight/$$name; mkdir -p $$dir; \
		sed "$$change" rtl/resampler.sv > $$dir/resampler.sv; \
		if cmp -s rtl/resampler.sv $$dir/resampler.sv; then echo "$$name: the change matched nothing"; failed=1; return; fi; \
		sed "s|^rtl/resampler.sv\$$|$$dir/resampler.sv|" $< > $$dir/xweight.f; \
		for bank in $$banks; do \
			log=$$dir/bank$$bank.log; \
			$(XWEIGHT_SIM) -f $$dir/xweight.f +bank=$$bank > $$log 2>&1; \
			if grep -q '^x_weight_top: PASS' $$log; then \
				echo "$$name, bank $$bank: passed, but must fail"; failed=1; \
			elif grep -q 'x_weight_top: FAIL.*unknown pixel output' $$log; then \
				echo "$$name, bank $$bank: fails as it should: $$(grep -m1 'unknown pixel output' $$log | cut -c1-150)"; \
			else \
				echo "$$name, bank $$bank: failed, but not on an unknown pixel: $$(grep -m1 'x_weight_top: FAIL\|rror' $$log | cut -c1-150)"; failed=1; \
			fi; \
		done; \
	}; \
	negative weight_0_not_last "s/if (weight == 5'd0) begin/if (1'b0) begin/" "1 3"; \
	negative weight_16_not_last "s/end else if (weight == 5'd16) begin/end else if (1'b0) begin/" "0 2"; \
	negative even_row_unmasked "s/horizontal_even & {42{weight_even_row != 5'd0}}/horizontal_even/" "2 3"; \
	negative odd_row_unmasked "s/horizontal_odd & {42{weight_even_row != 5'd16}}/horizontal_odd/" "0 1"; \
	exit $$failed

# the testbench on Poppy: every run of TB_RUNS (tb/bench.mk), read as bench-verilator reads it. Poppy
# compiles and runs at once, so each run's time includes its compile.
TB_POPPY = $(TB_BUILD)/poppy
POPPY_SEED ?= 1
POPPY_BENCH = poppy sim --threads $(TB_THREADS) --timescale 1ns/1ps --top khanka_dve_tb --seed $(POPPY_SEED)

.PHONY: bench bench-negative

$(TB_POPPY)/bench.f: rtl/files.f tb/bench.mk tools/sim.mk
	mkdir -p $(TB_POPPY)/logs
	for word in $(TB_DEFINES) $(TB_SRAM_MODELS) $(TB_SOURCES); do echo $$word; done > $@

bench: $(TB_POPPY)/bench.f
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
		log=$(TB_POPPY)/logs/$$run.log; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		begin=$$(date +%s.%N); \
		$(POPPY_BENCH) -f $< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$begin" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(tail -n 1 $$log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-36s pass %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-36s FAIL %6.2f s  exit %d  %s\n' $$run $$seconds $$status "$$(grep -m1 'BENCH FAIL\|rror' $$log)"; \
			failed=1; \
		fi; \
	done; \
	printf 'all runs %.2f s\n' $$total; \
	grep -h '^FIGURE' $(TB_POPPY)/logs/*.log; \
	exit $$failed

# Each new check of the field-start delays, the swap races, the first sample after rst_n and CONTROL while
# COMMIT is 1 must fail on a bad input. Each case runs one run on a copy of the bench or of one RTL file with
# one change (a delay shifted by one edge, a placement one edge off, or a design fault), with the state
# checks or without them, and must fail with the message given. No switch in the bench does this.
TB_NEGATIVE = $(TB_BUILD)/negative

bench-negative: $(TB_POPPY)/bench.f
	@failed=0; \
	negative() { \
		name=$$1; file=$$2; change=$$3; run=$$4; want=$$5; defines=$$6; \
		dir=$(TB_NEGATIVE)/$$name; copy=$$dir/$$(basename $$file); mkdir -p $$dir; \
		sed "$$change" $$file > $$copy; \
		if cmp -s $$file $$copy; then echo "$$name: the change matched nothing"; failed=1; return; fi; \
		sed "s|^$$file\$$|$$copy|" $< > $$dir/bench.f; \
		[ "$$defines" = ports ] && sed -i '/KHANKA_STATE_CHECKS/d' $$dir/bench.f; \
		$(POPPY_BENCH) -f $$dir/bench.f $$run +max_errors=50 +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
		if [ "$$(tail -n 1 $$dir/run.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$dir/run.log; then \
			echo "$$name: passed, but must fail"; failed=1; \
		elif grep -qF -- "$$want" $$dir/run.log; then \
			echo "$$name: fails as it should: $$(grep -m1 -F -- "$$want" $$dir/run.log | cut -c1-150)"; \
		else \
			echo "$$name: failed, but not with \"$$want\": $$(grep -m1 'BENCH FAIL' $$dir/run.log)"; failed=1; \
		fi; \
	}; \
	negative start_to_swap tb/khanka_dve_tb.sv 's/START_TO_SWAP = 2;/START_TO_SWAP = 3;/' +test=hit \
		"hit: swap 2 edges after field_start, not 3"; \
	negative swap_to_valid tb/khanka_dve_tb.sv 's/SWAP_TO_VALID = 53;/SWAP_TO_VALID = 54;/' +test=hit \
		"hit: px_valid rose 55 edges after field_start, not 56"; \
	negative pass_edges tb/khanka_dve_tb.sv 's/PASS_EDGES = 4 \* FOLD_STAGES + 1;/PASS_EDGES = 4 * FOLD_STAGES + 2;/' +test=hit \
		"hit length 3: px_valid rose 64 edges after field_start, not 65"; \
	negative last_pixel_late tb/khanka_dve_tb.sv 's/LAST_PIXEL_TO_SWAP = 2;/LAST_PIXEL_TO_SWAP = 3;/' "+test=commit +seed=5" \
		"2 after the last pixel, not 3"; \
	negative last_pixel_early tb/khanka_dve_tb.sv 's/LAST_PIXEL_TO_SWAP = 2;/LAST_PIXEL_TO_SWAP = 1;/' "+test=commit +seed=5" \
		"event at 0 from the swap cycle, during the second field: register 001 reads 00000018, expected 0000001c" ports; \
	negative record_before_swap rtl/cfg_regs.sv 's/start_commit  <= commit_kept;/start_commit  <= commit;/' "+test=commit +seed=5" \
		"event at 0 from the swap cycle, b kept by the second event pixel 0" ports; \
	negative first_sample_late tb/khanka_dve_tb.sv 's/repeat (later) clk_edge();/repeat (later + 1) clk_edge();/' "+test=resets +seed=6" \
		"field_start rising at sampling edge 1 after rst_n: START_PENDING 1"; \
	negative sample_reset_0 rtl/cfg_regs.sv 's/\(start_sample <= 1.b\)1;/\10;/' "+test=resets +seed=6" \
		"field_start rising at sampling edge 1 after rst_n: START_PENDING 1"; \
	negative reset_sync_short rtl/reset_sync.sv 's/stage2 <= stage1;/stage2 <= 1;/' "+test=resets +seed=6" \
		"first sample: the core reset ended on the first edge after rst_n rose"; \
	negative control_refused rtl/cfg_regs.sv 's/= shadow_write && commit_kept;/= (shadow_write || control_write) \&\& commit_kept;/' \
		"+test=commit +seed=5" "after a commit write while COMMIT is 1: register 001 reads 00000003, expected 00000001"; \
	exit $$failed

# Mutants that a change's own checks must catch: each line of BENCH_MUTANTS is a name, a file, a sed
# change, the run (plusargs joined by commas) and the message that must fail, separated by tabs. Each
# runs on a copy of the file, with the state checks, and must fail with its message. A message
# "assertion <file>:<line>" stands for Poppy's report of a failed immediate assertion at that line.
# Poppy exits 1 on a failed assertion while the bench still ends with BENCH PASS, so the exit
# status counts as well.
BENCH_MUTANTS ?= tests/cases/bench_mutants.txt
POPPY_ASSERT_FAIL = [ProcAssertFail] immediate assertion failed

.PHONY: bench-mutants
bench-mutants: $(TB_POPPY)/bench.f
	@test -s "$(BENCH_MUTANTS)" || (echo "bench-mutants: no cases in '$(BENCH_MUTANTS)'"; false)
	@failed=0; count=0; \
	while IFS='	' read -r name file change run want; do \
		case "$$name" in ""|\#*) continue ;; esac; \
		count=$$((count + 1)); \
		dir=$(TB_BUILD)/mutants/$$name; copy=$$dir/$$(basename $$file); mkdir -p $$dir; \
		sed "$$change" $$file > $$copy; \
		if cmp -s $$file $$copy; then echo "$$name: the change matched nothing"; failed=1; continue; fi; \
		sed "s|^$$file\$$|$$copy|" $< > $$dir/bench.f; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		case "$$want" in "assertion "*) want="$${want#assertion }: $(POPPY_ASSERT_FAIL)" ;; esac; \
		$(POPPY_BENCH) -f $$dir/bench.f $$args +max_errors=50 +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$dir/run.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$dir/run.log; then \
			echo "$$name: survives"; failed=1; \
		elif grep -qF -- "$$want" $$dir/run.log; then \
			echo "$$name: caught: $$(grep -m1 -F -- "$$want" $$dir/run.log | cut -c1-160)"; \
		else \
			echo "$$name: caught, but not with \"$$want\": exit $$status $$(grep -m1 'BENCH FAIL\|ERROR' $$dir/run.log | cut -c1-160)"; failed=1; \
		fi; \
	done < $(BENCH_MUTANTS); \
	test $$count -gt 0 || failed=1; \
	exit $$failed

# the read checker of tests/reads beside the testbench on Poppy, over the runs of design.json; each
# run must end with the bench's and the checker's PASS lines
READS_BUILD ?= $(TB_BUILD)/reads
READS_SIM = poppy sim --threads $(TB_THREADS) --timescale 1ns/1ps --seed $(POPPY_SEED)
READS_POPPY = $(READS_SIM) --top reads_tb
READS_MUTANTS ?= tests/cases/read_mutants.txt

# Directed runs of the checker, each a top module in tests/cases of the same name with the checker
# inside it and the design alone, for read orders that no run of the bench makes. Each must end with
# its own line "<module>: PASS", then the checker's PASS line.
READS_DIRECTED ?= reads_top_bit single_port_top
READS_DIRECTED_LISTS = $(READS_DIRECTED:%=$(READS_BUILD)/directed/%.f)

.PHONY: read-check read-mutants

$(READS_BUILD)/reads.f: rtl/files.f tb/bench.mk tools/sim.mk tests/reads/reads_check.sv tests/reads/reads_tb.sv
	mkdir -p $(READS_BUILD)/logs
	for word in $(TB_DEFINES) $(TB_SRAM_MODELS) $(TB_SOURCES) tests/reads/reads_check.sv tests/reads/reads_tb.sv; do \
		echo $$word; done > $@

$(READS_BUILD)/directed/%.f: tests/cases/%.sv rtl/files.f tb/bench.mk tools/sim.mk tests/reads/reads_check.sv
	mkdir -p $(READS_BUILD)/logs $(@D)
	for word in $(TB_DEFINES) +define+READS_BENCH=$* $(TB_SRAM_MODELS) $(filter-out tb/khanka_dve_tb.sv,$(TB_SOURCES)) \
		tests/reads/reads_check.sv $<; do echo $$word; done > $@

# the bench's (or the directed run's) last line, then the checker's, are the verdicts
read-check: $(READS_BUILD)/reads.f $(READS_DIRECTED_LISTS)
	@failed=0; count=0; \
	runs=$$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1; \
	for run in $$runs; do \
		count=$$((count + 1)); \
		name=$$(echo "$$run" | sed 's/^+//; s/,+/,/g'); \
		log=$(READS_BUILD)/logs/$$name.log; \
		$(READS_POPPY) -f $< $$(echo "$$run" | tr , ' ') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^reads: ' $$log | tail -n 1)" = "BENCH PASS" ] && \
		   tail -n 1 $$log | grep -q '^reads: PASS, ' && ! grep -q 'BENCH FAIL\|^reads: FAIL' $$log; then \
			printf '%-36s %s\n' $$name "$$(tail -n 1 $$log)"; \
		else \
			printf '%-36s FAIL exit %d  %s\n' $$name $$status \
				"$$(grep -m1 '^reads: FAIL\|BENCH FAIL\|rror' $$log | cut -c1-160)"; \
			failed=1; \
		fi; \
	done; \
	test $$count -gt 0 || { echo "read-check: no runs in design.json"; failed=1; }; \
	for top in $(READS_DIRECTED); do \
		log=$(READS_BUILD)/logs/$$top.log; \
		$(READS_SIM) --top $$top -f $(READS_BUILD)/directed/$$top.f +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^reads: ' $$log | tail -n 1)" = "$$top: PASS" ] && \
		   tail -n 1 $$log | grep -q '^reads: PASS, ' && ! grep -q "^$$top: FAIL\|^reads: FAIL" $$log; then \
			printf '%-36s %s\n' $$top "$$(tail -n 1 $$log)"; \
		else \
			printf '%-36s FAIL exit %d  %s\n' $$top $$status \
				"$$(grep -m1 "^reads: FAIL\|^$$top: FAIL\|rror" $$log | cut -c1-160)"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# each mutant of READS_MUTANTS (the format of BENCH_MUTANTS) on a copy of its file, with the checker;
# a run of top=<module> is the directed run of that name instead of the bench
read-mutants: $(READS_BUILD)/reads.f $(READS_DIRECTED_LISTS)
	@test -s "$(READS_MUTANTS)" || (echo "read-mutants: no cases in '$(READS_MUTANTS)'"; false)
	@failed=0; count=0; \
	while IFS='	' read -r name file change run want; do \
		case "$$name" in ""|\#*) continue ;; esac; \
		count=$$((count + 1)); \
		dir=$(READS_BUILD)/mutants/$$name; copy=$$dir/$$(basename $$file); mkdir -p $$dir; \
		sed "$$change" $$file > $$copy; \
		if cmp -s $$file $$copy; then echo "$$name: the change matched nothing"; failed=1; continue; fi; \
		case "$$run" in \
		top=*) top=$${run#top=}; list=$(READS_BUILD)/directed/$$top.f; args= ;; \
		*) top=reads_tb; list=$<; args=$$(echo "+$$run" | sed 's/,/ +/g') ;; \
		esac; \
		test -s $$list || { echo "$$name: no file list $$list"; failed=1; continue; }; \
		sed "s|^$$file\$$|$$copy|" $$list > $$dir/reads.f; \
		$(READS_SIM) --top $$top -f $$dir/reads.f $$args +max_errors=50 +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
		if grep '^reads: FAIL' $$dir/run.log | grep -qF -- "$$want"; then \
			echo "$$name: caught: $$(grep '^reads: FAIL' $$dir/run.log | grep -m1 -F -- "$$want" | cut -c1-160)"; \
		elif grep -q '^reads: FAIL' $$dir/run.log; then \
			echo "$$name: caught, but not with \"$$want\": $$(grep -m1 '^reads: FAIL' $$dir/run.log | cut -c1-160)"; failed=1; \
		else \
			echo "$$name: survives the checker: $$(grep -m1 '^reads: PASS\|BENCH FAIL' $$dir/run.log | cut -c1-160)"; failed=1; \
		fi; \
	done < $(READS_MUTANTS); \
	test $$count -gt 0 || failed=1; \
	exit $$failed

# Power by unit, kind and clock from a sign-off run's power table, and the
# activity of every register on the workload, simulated on the RTL with a dump.
# The defaults read this checkout's sign-off; power-table-4.1 reads release
# 4.1 as make release-4.1 rebuilds it, for the comparison of the two releases.
POWER_RUN ?= build/signoff/khanka_dve
POWER_RESULTS ?= build/flow/results
POWER_SRC ?= .
POWER_BUILD ?= build/power
POWER_SRAM ?= RM_IHPSG13_1P_256x32_c2_bm_bist
POWER_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(POWER_SRAM)_typ_1p20V_25C.lib
POWER_SOURCES = $(addprefix $(abspath $(POWER_SRC))/,$(shell grep -v '^ *\#' $(POWER_SRC)/rtl/files.f) $(TB_CELL_MODELS) tb/khanka_dve_tb.sv)

.PHONY: power-table power-activity power-table-4.1

power-table:
	mkdir -p $(POWER_BUILD)
	python3 flow/power_table.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_RESULTS)/6_final.v \
		--def $(POWER_RESULTS)/6_final.def $(addprefix --liberty ,$(POWER_LIBS)) --rtl-top $(POWER_SRC)/rtl/khanka_dve.sv \
		--activity $(POWER_RUN)/activity/activity.tcl --tsv $(POWER_BUILD)/power_table.tsv > $(POWER_BUILD)/power_table.rst
	grep -A40 'Power by unit and kind' $(POWER_BUILD)/power_table.rst | grep -E '^ *\| (total|u_|clock)'

power-activity: power-table
	for word in $(TB_DEFINES) $(TB_SRAM_MODELS) $(POWER_SOURCES) $(CURDIR)/tests/cases/power_workload_dump.sv; do \
		echo $$word; done > $(POWER_BUILD)/workload.f
	cd $(POWER_SRC) && poppy sim --threads $(TB_THREADS) --timescale 1ns/1ps --top power_workload --seed $(POPPY_SEED) \
		-f $(CURDIR)/$(POWER_BUILD)/workload.f +vcd_arrays +test=workload +period_ns=$(TB_PERIOD_NS) \
		+vcd=$(CURDIR)/$(POWER_BUILD)/workload.vcd > $(CURDIR)/$(POWER_BUILD)/workload.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(POWER_BUILD)/workload.log; false)
	python3 flow/activity_groups.py --vcd $(POWER_BUILD)/workload.vcd --rtl-list $(POWER_SRC)/rtl/files.f \
		--root $(POWER_SRC) --expect-cycles 33792 --expect-pixels 16384 --power-tsv $(POWER_BUILD)/power_table.tsv \
		--tsv $(POWER_BUILD)/activity_groups.tsv > $(POWER_BUILD)/activity_groups.rst
	grep -A30 'Registers by clock' $(POWER_BUILD)/activity_groups.rst | grep -E '^ *\| (clk|cfg_clk|u_)'

RELEASE_4_1_BUILD = build/release_4_1/build
power-table-4.1:
	$(MAKE) -f tools/sim.mk -f tb/bench.mk power-table POWER_BUILD=build/power_4_1 \
		POWER_RUN=$(RELEASE_4_1_BUILD)/signoff/khanka_dve_gate_test_enable \
		POWER_RESULTS=$(RELEASE_4_1_BUILD)/eco/gate_test_enable/results \
		POWER_SRC=$(RELEASE_4_1_BUILD)/eco/gate_test_enable/src

# Fill and read orders round the single-port SRAM wrapper, one run of tests/cases/single_port_top.sv
# for each case of WRAPPER_CASES, with the wrapper's assertion live. Each run must exit 0 and end
# with "single_port_top: PASS".
WRAPPER_BUILD ?= $(TB_BUILD)/wrapper
WRAPPER_CASES ?= hit_miss almost_full swap resets
WRAPPER_MUTANTS ?= tests/cases/wrapper_mutants.txt
WRAPPER_SIM = poppy sim --threads $(TB_THREADS) --timescale 1ns/1ps --seed $(POPPY_SEED) --top single_port_top

.PHONY: wrapper-check wrapper-mutants

$(WRAPPER_BUILD)/single_port_top.f: tests/cases/single_port_top.sv rtl/files.f tb/bench.mk tools/sim.mk
	mkdir -p $(WRAPPER_BUILD)/logs
	for word in $(TB_DEFINES) $(TB_SRAM_MODELS) $(filter-out tb/khanka_dve_tb.sv,$(TB_SOURCES)) $<; do \
		echo $$word; done > $@

wrapper-check: $(WRAPPER_BUILD)/single_port_top.f
	@failed=0; count=0; \
	for case in $(WRAPPER_CASES); do \
		count=$$((count + 1)); \
		log=$(WRAPPER_BUILD)/logs/$$case.log; \
		$(WRAPPER_SIM) -f $< +case=$$case +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		grep -h "^single_port_top: $$case: " $$log; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "single_port_top: PASS" ] && \
		   ! grep -q 'single_port_top: FAIL\|ProcAssertFail' $$log; then \
			printf '%-14s PASS\n' $$case; \
		else \
			printf '%-14s FAIL exit %d  %s\n' $$case $$status \
				"$$(grep -m1 'single_port_top: FAIL\|ProcAssertFail\|rror' $$log | cut -c1-160)"; \
			failed=1; \
		fi; \
	done; \
	test $$count -gt 0 || { echo "wrapper-check: no cases"; failed=1; }; \
	exit $$failed

# Each line of WRAPPER_MUTANTS (the format of BENCH_MUTANTS, the run a case=<name>) on a copy of its
# file must fail its run with the message given, "assertion <file>:<line>" standing for a failed
# immediate assertion there.
wrapper-mutants: $(WRAPPER_BUILD)/single_port_top.f
	@test -s "$(WRAPPER_MUTANTS)" || (echo "wrapper-mutants: no cases in '$(WRAPPER_MUTANTS)'"; false)
	@failed=0; count=0; \
	while IFS='	' read -r name file change run want; do \
		case "$$name" in ""|\#*) continue ;; esac; \
		count=$$((count + 1)); \
		dir=$(WRAPPER_BUILD)/mutants/$$name; copy=$$dir/$$(basename $$file); mkdir -p $$dir; \
		sed "$$change" $$file > $$copy; \
		if cmp -s $$file $$copy; then echo "$$name: the change matched nothing"; failed=1; continue; fi; \
		grep -qx "$$file" $< || { echo "$$name: $$file is not in the file list"; failed=1; continue; }; \
		sed "s|^$$file\$$|$$copy|" $< > $$dir/single_port_top.f; \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		case "$$want" in "assertion "*) want="$${want#assertion }: $(POPPY_ASSERT_FAIL)" ;; esac; \
		$(WRAPPER_SIM) -f $$dir/single_port_top.f $$args +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$dir/run.log)" = "single_port_top: PASS" ] && \
		   ! grep -q 'single_port_top: FAIL\|ProcAssertFail' $$dir/run.log; then \
			echo "$$name: survives $$run"; failed=1; \
		elif grep -qF -- "$$want" $$dir/run.log; then \
			echo "$$name: caught by $$run: $$(grep -m1 -F -- "$$want" $$dir/run.log | cut -c1-170)"; \
		else \
			echo "$$name: caught by $$run, but not with \"$$want\": exit $$status $$(grep -m1 'single_port_top: FAIL\|ProcAssertFail' $$dir/run.log | cut -c1-160)"; \
			failed=1; \
		fi; \
	done < $(WRAPPER_MUTANTS); \
	test $$count -gt 0 || failed=1; \
	exit $$failed

# One line per run, with the first error of a failed one. Poppy reports a failed assertion, immediate
# or concurrent, as ProcAssertFail and runs on to the pass line with exit 1, so a run passes only with
# exit 0, its own pass line last, and neither that report nor its own failure line in the log.
SIM_VERDICT = verdict() { \
	name=$$1; log=$$2; status=$$3; pass=$$4; failure=$$5; seconds=$$6; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "$$pass" ] && ! grep -q "$$failure\|ProcAssertFail" $$log; then \
		printf '%-40s pass %6.2f s\n' $$name $$seconds; \
	else \
		printf '%-40s FAIL %6.2f s  exit %d  %s\n' $$name $$seconds $$status \
			"$$(grep -m1 "$$failure\|ProcAssertFail\|rror" $$log | cut -c1-160)"; \
		failed=1; \
	fi; \
}

# The bench's runs and the wrapper's cases on tests/cases/sram_plain_write.v, a model of the SRAM that
# shows the written word on A_DOUT after a plain write, where the datasheet gives no value, in place of
# the kit's two model files.
PLAIN_WRITE_MODEL := tests/cases/sram_plain_write.v
PLAIN_WRITE_BUILD ?= $(TB_BUILD)/plain_write
PLAIN_WRITE_RUNS ?= test=workload test=hit test=fillready,seed=3 test=fillready,seed=4,ready_high test=program8 test=edges
PLAIN_WRITE_CASES ?= plain_write $(WRAPPER_CASES)

.PHONY: bench-plain-write shift-entry

$(PLAIN_WRITE_BUILD)/bench.f: rtl/files.f tb/bench.mk tools/sim.mk $(PLAIN_WRITE_MODEL)
	mkdir -p $(PLAIN_WRITE_BUILD)/logs
	for word in $(TB_DEFINES) $(PLAIN_WRITE_MODEL) $(TB_SOURCES); do echo $$word; done > $@

$(PLAIN_WRITE_BUILD)/single_port_top.f: tests/cases/single_port_top.sv rtl/files.f tb/bench.mk tools/sim.mk $(PLAIN_WRITE_MODEL)
	mkdir -p $(PLAIN_WRITE_BUILD)/logs
	for word in $(TB_DEFINES) $(PLAIN_WRITE_MODEL) $(filter-out tb/khanka_dve_tb.sv,$(TB_SOURCES)) $<; do \
		echo $$word; done > $@

bench-plain-write: $(PLAIN_WRITE_BUILD)/bench.f $(PLAIN_WRITE_BUILD)/single_port_top.f
	@failed=0; $(SIM_VERDICT); \
	for list in $^; do \
		if grep -q 'RM_IHPSG13_1P_core_behavioral' $$list || ! grep -qx '$(PLAIN_WRITE_MODEL)' $$list; then \
			echo "$$list: the kit's SRAM model is not replaced"; exit 1; fi; \
	done; \
	for run in $(PLAIN_WRITE_RUNS); do \
		log=$(PLAIN_WRITE_BUILD)/logs/$$run.log; \
		begin=$$(date +%s.%N); \
		$(POPPY_BENCH) -f $(PLAIN_WRITE_BUILD)/bench.f $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		verdict $$run $$log $$status "BENCH PASS" "BENCH FAIL" $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	done; \
	for case in $(PLAIN_WRITE_CASES); do \
		log=$(PLAIN_WRITE_BUILD)/logs/$$case.log; \
		begin=$$(date +%s.%N); \
		$(WRAPPER_SIM) -f $(PLAIN_WRITE_BUILD)/single_port_top.f +case=$$case +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		verdict single_port_top,case=$$case $$log $$status "single_port_top: PASS" "single_port_top: FAIL" \
			$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	done; \
	exit $$failed

# the wrapper's shift_entry case on the kit's model: beats 0, 15 and 31, the seed's beat, and the
# request not yet taken
SHIFT_ENTRY_RUNS ?= seed=11,beat=0 seed=12,beat=15 seed=13,beat=31 seed=14 seed=15,outstanding

shift-entry: $(WRAPPER_BUILD)/single_port_top.f
	@failed=0; $(SIM_VERDICT); \
	for run in $(SHIFT_ENTRY_RUNS); do \
		log=$(WRAPPER_BUILD)/logs/shift_entry,$$run.log; \
		begin=$$(date +%s.%N); \
		$(WRAPPER_SIM) -f $< +case=shift_entry $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		verdict shift_entry,$$run $$log $$status "single_port_top: PASS" "single_port_top: FAIL" \
			$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	done; \
	exit $$failed

# mutants of the read copy (tests/cases/plain_write_mutants.txt): the wrapper's mutant run on the
# plain-write model, since the kit's model keeps A_DOUT across a write and cannot show them
.PHONY: plain-write-mutants
plain-write-mutants:
	$(MAKE) wrapper-mutants WRAPPER_BUILD=$(PLAIN_WRITE_BUILD)/mutants TB_SRAM_MODELS=$(PLAIN_WRITE_MODEL) \
		WRAPPER_MUTANTS=tests/cases/plain_write_mutants.txt
