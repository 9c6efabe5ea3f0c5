VERIFY_BUILD ?= $(CURDIR)/build/verify
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3

VERIFY_RTL = $(shell grep -v '^ *\#' rtl/files.f)
VERIFY_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
VERIFY_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(VERIFY_SRAM)_slow_1p08V_125C.lib
VERIFY_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERIFY_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# eqcheck refuses paths through the build link, so it runs in the real folder
VERIFY_REAL = $(shell mkdir -p $(VERIFY_BUILD) && cd $(VERIFY_BUILD) && pwd -P)

PLACED_DB ?= $(FLOW_BUILD)/results/3_place.odb
PLACED_NETLIST = $(VERIFY_BUILD)/placed/3_place.v
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_NAME = $(notdir $(basename $(EQ_NETLIST)))
EQ_RUN = $(VERIFY_REAL)/equivalence/$(EQ_NAME)

# held inputs of the functional and capture configurations
EQ_FUNCTIONAL = scan_en: 0, test_mode: 0
EQ_TEST_MODE = scan_en: 0, test_mode: 1

.PHONY: equivalence equivalence-fail equivalence-test-mode equivalence-test-mode-fail \
	scan-sim scan-sim-routed scan-sim-fail

# placed netlist, with the chain report of the same run
$(PLACED_NETLIST): $(PLACED_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	cp $(PLACED_DB) $(@D)/3_place.odb
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(@D)/scan_chains.txt
	NETLIST_DB=$(@D)/3_place.odb NETLIST_OUT=$@ $(LAYPNR) -exit -threads 4 flow/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; rm -f $@; false)

# equivalence job for netlist $(1) in run folder $(2), with inputs $(3) held
define eqcheck_job
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top khanka_dve $(addprefix --lib ,$(VERIFY_LIBS)) --remove-port scan_out --threads 4 \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(VERIFY_RTL) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	perl -0pe 's/^(module\s+khanka_dve\s*\()([^;]*?)(\)\s*;)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/me; \
		s/^\s*output\s+\[7:0\]\s+scan_out\s*;/ wire [7:0] scan_out;/m' $(1) > $(2)/in/net.v
	perl -0ne 'exit(/module\s+khanka_dve\s*\([^;]*scan_out/ || /^\s*output\b[^;]*\bscan_out\b/m || !/wire \[7:0\] scan_out;/)' $(2)/in/net.v \
		|| (echo "scan_out is still a port of $(2)/in/net.v"; false)
	cp -r $(FLOW_BUILD)/synth/stages $(2)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: khanka_dve"; \
	  echo "verilog_design2_top: khanka_dve"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(VERIFY_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(3)}"; \
	  echo "hints: [in/st]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a tool that could not run.
equivalence: $(EQ_NETLIST)
	$(call eqcheck_job,$(EQ_NETLIST),$(EQ_RUN),$(EQ_FUNCTIONAL))
	cd $(EQ_RUN) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" $(EQ_RUN)/eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# a copy of the placed netlist with one NAND of the address generator made a NOR must be found unequal
$(VERIFY_BUILD)/mutant/3_place.v: $(PLACED_NETLIST)
	mkdir -p $(@D)
	perl -pe 'if (!$$done && s/^(\s*)sg13g2_nand2_1(\s+\\u_addr_gen\.)/$$1sg13g2_nor2_1$$2/) { $$done = 1 }' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || (echo "expected one changed gate in $@"; rm -f $@; false)
	diff $< $@ | grep '^>'

equivalence-fail: $(VERIFY_BUILD)/mutant/3_place.v
	$(call eqcheck_job,$<,$(VERIFY_REAL)/equivalence/mutant,$(EQ_FUNCTIONAL))
	cd $(VERIFY_REAL)/equivalence/mutant && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict\|suspect" $(VERIFY_REAL)/equivalence/mutant/eqcheck.out; echo "eqcheck exit $$status"; test $$status -eq 1

# Capture configuration: clock gates open and both reset synchronizers bypassed,
# so every clear comes straight from rst_n or cfg_rst_n. The resets stay free
# inputs rather than a reset key, which would add a start from reset to the
# claim, so the reset paths are compared at every tick.
EQ_TEST_RUN = $(VERIFY_REAL)/equivalence_test_mode/$(EQ_NAME)

equivalence-test-mode: $(EQ_NETLIST)
	$(call eqcheck_job,$(EQ_NETLIST),$(EQ_TEST_RUN),$(EQ_TEST_MODE))
	cd $(EQ_TEST_RUN) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" $(EQ_TEST_RUN)/eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# The bypass input of u_rst_sync's mux takes the synchronizer's output, which
# only test mode can tell apart. eqcheck must end with exit 1 and name the mux.
EQ_TEST_MUTANT = $(VERIFY_BUILD)/mutant/test_mode/$(EQ_NAME).v
EQ_TEST_MUTANT_RUN = $(VERIFY_REAL)/equivalence_test_mode/mutant_$(EQ_NAME)

$(EQ_TEST_MUTANT): $(EQ_NETLIST)
	mkdir -p $(@D)
	perl -0pe 's{(\\u_rst_sync\.u_bypass\s+\(.*?\);)}{my $$cell = $$1; my ($$bypass) = $$cell =~ /\.A0\((.*?)\)/s; $$cell =~ s/\.A1\(.*?\)/.A1($$bypass)/s; $$cell}se' \
		$< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || (echo "expected one changed pin in $@"; rm -f $@; false)
	diff $< $@ | grep '^>'

equivalence-test-mode-fail: $(EQ_TEST_MUTANT)
	$(call eqcheck_job,$<,$(EQ_TEST_MUTANT_RUN),$(EQ_TEST_MODE))
	cd $(EQ_TEST_MUTANT_RUN) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict\|suspect" $(EQ_TEST_MUTANT_RUN)/eqcheck.out; echo "eqcheck exit $$status"; \
		test $$status -eq 1 && grep -qF "suspect: u_rst_sync.u_bypass (" $(EQ_TEST_MUTANT_RUN)/eqcheck.out

# simulator file list for netlist $(1) and chain lengths from report $(2), in folder $(3)
define scan_files
	mkdir -p $(3)
	{ echo +define+FUNCTIONAL; \
	  echo $(VERIFY_SRAM_MODELS)/$(VERIFY_SRAM).v; \
	  echo $(VERIFY_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo $(VERIFY_CELLS)/sg13g2_udp.v; \
	  echo -v $(VERIFY_CELLS)/sg13g2_stdcell.v; \
	  echo $(1); \
	  echo tests/scan/scan_tb.sv; } > $(3)/scan.f
	awk '$$1 == "chain" { printf "+scan_length%d=%d\n", $$2, $$6 }' $(2) > $(3)/lengths.f
	test "$$(wc -l < $(3)/lengths.f)" = 8 || (echo "$(2) does not give eight chains"; false)
endef

SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(if $(filter $(PLACED_NETLIST),$(SCAN_NETLIST)),$(VERIFY_BUILD)/placed/scan_chains.txt,$(FLOW_BUILD)/reports/scan_chains.txt)
SCAN_RUN = $(VERIFY_BUILD)/scan/$(notdir $(basename $(SCAN_NETLIST)))
SCAN_SIM = poppy sim -f $(1)/scan.f -f $(1)/lengths.f --top scan_tb --seed 1 -nospecify --threads 4 > $(1)/scan.log 2>&1

# the traced chains must match the report before the shift
scan-sim: $(SCAN_NETLIST)
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_REPORT),$(SCAN_RUN))
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_REPORT) > $(SCAN_RUN)/chains.txt \
		|| (cat $(SCAN_RUN)/chains.txt; false)
	$(call SCAN_SIM,$(SCAN_RUN)); status=$$?; grep -h "scan:" $(SCAN_RUN)/scan.log; \
		test $$status -eq 0 && grep -q "scan: PASS" $(SCAN_RUN)/scan.log

scan-sim-routed:
	$(MAKE) -f tools/verify.mk scan-sim SCAN_NETLIST=$(FLOW_BUILD)/results/6_final.v

# a copy of the netlist with the middle link of chain 3 cut must fail on chain 3 alone
SCAN_CUT = $(VERIFY_BUILD)/scan/cut
scan-sim-fail: $(SCAN_NETLIST)
	mkdir -p $(SCAN_CUT)
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --cut 3 --output $(SCAN_CUT)/cut.v | grep "^cut:"
	$(call scan_files,$(SCAN_CUT)/cut.v,$(SCAN_REPORT),$(SCAN_CUT))
	$(call SCAN_SIM,$(SCAN_CUT)); status=$$?; grep -h "scan:" $(SCAN_CUT)/scan.log; \
		test $$status -ne 0 && grep -q "scan: chain 3 expected" $(SCAN_CUT)/scan.log \
		&& test "$$(grep -c 'arrived intact' $(SCAN_CUT)/scan.log)" = 7
