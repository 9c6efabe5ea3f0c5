FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

FAULT_BUILD ?= build/fault
# release 5.0 from this checkout; 4.1 from the tree of make release-4.1
FAULT_RELEASES ?= 50
FAULT_NETLIST_50 ?= build/flow/results/6_final.v
FAULT_REPORT_50 ?= build/flow/reports/scan_chains.txt
FAULT_NETLIST_41 ?= build/release_4_1/build/eco/gate_test_enable/results/6_final.v
FAULT_REPORT_41 ?= build/release_4_1/build/flow/reports/scan_chains.txt
FAULT_PATTERNS ?= 16384
FAULT_SEED ?= 1
FAULT_THREADS ?= 4
FAULT_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAULT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

FAULT_SOURCES = tests/fault/fault_sim.cpp tests/fault/model.cpp tests/fault/liberty.cpp tests/fault/netlist.cpp
FAULT_HEADERS = tests/fault/fault.hpp tests/fault/model.hpp
FAULT_SIM = $(FAULT_BUILD)/fault_sim
FAULT_SETUP = --liberty $(FAULT_LIBERTY) --macro $(FAULT_SRAM) --clock clk --clock cfg_clk \
	--hold test_mode=1 --hold rst_n=1 --hold cfg_rst_n=1 --scan-enable scan_en
FAULT_RUN = $(FAULT_SIM) $(FAULT_SETUP) --seed $(FAULT_SEED) --threads $(FAULT_THREADS)
FAULT_GOOD = $(PYTHON) tests/fault/good_check.py --liberty $(FAULT_LIBERTY) --macro $(FAULT_SRAM) \
	--clock clk --clock cfg_clk --hold test_mode=1 --hold rst_n=1 --hold cfg_rst_n=1 --scan-enable scan_en

.PHONY: fault-sim fault-sim-check

$(FAULT_SIM): $(FAULT_SOURCES) $(FAULT_HEADERS)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -Wextra -o $@ $(FAULT_SOURCES)

# each release's netlist with the reference's check of 16 patterns and the
# sampled faults; the fault lists differ between layouts, so only the
# coverage figures stand side by side
# (1) release, (2) netlist, (3) chain report
define fault_release
	for file in $(2) $(3); do \
		[ -f "$$file" ] || { echo "fault-sim: $$file of release $(1) is missing"; exit 1; }; \
	done; \
	echo "== $(1)"; \
	begin=$$(date +%s.%N); \
	$(FAULT_RUN) --netlist $(2) --report $(3) --patterns $(FAULT_PATTERNS) --out $(FAULT_BUILD)/$(1) || exit 1; \
	end=$$(date +%s.%N); \
	printf 'wall time %.1f s\n' $$(echo "$$end - $$begin" | bc) | tee -a $(FAULT_BUILD)/$(1)/summary.txt; \
	$(FAULT_GOOD) --netlist $(2) --chains $$(grep -c . $(3)) --dump $(FAULT_BUILD)/$(1)/good_patterns.txt \
		--samples $(FAULT_BUILD)/$(1)/sample_faults.txt | tee $(FAULT_BUILD)/$(1)/good_check.txt; \
	[ "$$(tail -n 1 $(FAULT_BUILD)/$(1)/good_check.txt)" = "good_check: PASS" ] || exit 1;
endef

fault-sim: $(FAULT_SIM)
	@$(foreach release,$(FAULT_RELEASES),$(call fault_release,$(release),$(FAULT_NETLIST_$(release)),$(FAULT_REPORT_$(release))))
	@for release in $(FAULT_RELEASES); do printf '%s: ' $$release; grep -m1 '^coverage\|^detected' $(FAULT_BUILD)/$$release/summary.txt; done

# the cases of tests/cases with their expected verdicts, then bad inputs that must fail
FAULT_CASE = $(FAULT_BUILD)/cases
FAULT_CASE_RUN = $(FAULT_RUN) --report tests/cases/fault_case_chains.txt --patterns 1024 --sample-every 1

fault-sim-check: $(FAULT_SIM)
	@mkdir -p $(FAULT_CASE)
	@for release in 40 41; do \
		out=$(FAULT_CASE)/$$release; \
		$(FAULT_CASE_RUN) --netlist tests/cases/fault_case_$$release.v --out $$out > $$out.log 2>&1 \
			|| { cat $$out.log; exit 1; }; \
		grep '^detected' $$out.log | sed "s/^/$$release: /"; \
		$(PYTHON) tests/fault/results.py expect $$out/faults.txt tests/cases/fault_case_expect.txt --tag $$release \
			|| exit 1; \
		$(FAULT_GOOD) --netlist tests/cases/fault_case_$$release.v --chains 2 --dump $$out/good_patterns.txt \
			--samples $$out/sample_faults.txt || exit 1; \
	done
	@if $(PYTHON) tests/fault/results.py expect $(FAULT_CASE)/40/faults.txt tests/cases/fault_case_expect.txt \
		--tag 41 > $(FAULT_CASE)/wrong_tag.log; then \
		echo "fault-sim-check: the 4.0 case met the 4.1 verdicts"; exit 1; fi
	@echo "the 4.0 case fails the 4.1 verdicts: $$(grep -c '^expect: .*wanted' $(FAULT_CASE)/wrong_tag.log) faults differ"
	@awk '/^capture / && !done { bit = substr($$3, 1, 1); $$3 = (bit == "1" ? "0" : "1") substr($$3, 2); done = 1 } 1' \
		$(FAULT_CASE)/40/good_patterns.txt > $(FAULT_CASE)/flipped_patterns.txt
	@if $(FAULT_GOOD) --netlist tests/cases/fault_case_40.v --chains 2 --dump $(FAULT_CASE)/flipped_patterns.txt \
		> $(FAULT_CASE)/flipped.log 2>&1; then echo "fault-sim-check: a wrong capture passed the reference"; exit 1; fi
	@echo "the reference rejects a wrong capture: $$(grep -m1 FAIL $(FAULT_CASE)/flipped.log)"
	@sed 's/ sg13g2_inv_1 u_inv / sg13g2_inv_1 u_inv #/' tests/cases/fault_case_40.v > $(FAULT_CASE)/unreadable.v
	@if $(FAULT_CASE_RUN) --netlist $(FAULT_CASE)/unreadable.v --out $(FAULT_CASE)/unreadable \
		> $(FAULT_CASE)/unreadable.log 2>&1; then echo "fault-sim-check: an unreadable netlist passed"; exit 1; fi
	@echo "an unreadable netlist stops the run: $$(grep -m1 error $(FAULT_CASE)/unreadable.log)"
	@sed 's/length 4/length 3/' tests/cases/fault_case_chains.txt > $(FAULT_CASE)/short_chains.txt
	@if $(FAULT_RUN) --report $(FAULT_CASE)/short_chains.txt --patterns 1024 --netlist tests/cases/fault_case_40.v \
		--out $(FAULT_CASE)/short > $(FAULT_CASE)/short.log 2>&1; then \
		echo "fault-sim-check: a wrong chain length passed"; exit 1; fi
	@echo "a wrong chain report stops the run: $$(grep -m1 error $(FAULT_CASE)/short.log)"
	@echo "fault-sim-check: PASS"
