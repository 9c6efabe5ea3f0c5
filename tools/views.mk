FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
HANDOFF ?= $(CURDIR)/build/handoff
VIEWS ?= views
VIEW_BUILD ?= $(CURDIR)/build/views

VIEW_LEF ?= $(HANDOFF)/khanka_dve.lef
VIEW_LIB_slow ?= $(HANDOFF)/khanka_dve_slow.lib
VIEW_LIB_fast ?= $(HANDOFF)/khanka_dve_fast.lib
VIEW_SPEF_slow ?= $(HANDOFF)/khanka_dve.spef
VIEW_SPEF_fast ?= $(FLOW_BUILD)/results/khanka_dve_fast.spef
VIEW_NETLIST ?= $(FLOW_BUILD)/results/6_final.v
VIEW_DEF ?= $(FLOW_BUILD)/results/6_final.def
VIEW_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: views view-check view-check-slow view-check-fast view-check-lef view-check-fail

# committed copies of the abstract and the timing views
views: $(HANDOFF)/khanka_dve.lef $(HANDOFF)/khanka_dve_slow.lib $(HANDOFF)/khanka_dve_fast.lib $(HANDOFF)/khanka_dve_spares.txt
	mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

view-check: view-check-slow view-check-fast view-check-lef

view-check-slow: $(VIEW_LIB_slow) $(VIEW_SPEF_slow)
view-check-fast: $(VIEW_LIB_fast) $(VIEW_SPEF_fast)

# each corner in a laypnr session of its own, on the constraints as the timing views take them
view-check-slow view-check-fast: view-check-%:
	mkdir -p $(VIEW_BUILD)
	grep -v set_driving_cell constraints/khanka_dve_func.sdc > $(VIEW_BUILD)/timing_view_$*.sdc
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) VIEW_NETLIST=$(VIEW_NETLIST) \
		VIEW_SDC=$(VIEW_BUILD)/timing_view_$*.sdc VIEW_SPEF=$(VIEW_SPEF_$*) \
		$(LAYPNR) -exit -threads 4 flow/check_views.tcl > $(VIEW_BUILD)/view_check_$*.log 2>&1 \
		|| (grep -E "^view check|^Error" $(VIEW_BUILD)/view_check_$*.log; false)
	grep "^view check" $(VIEW_BUILD)/view_check_$*.log
	grep -q "^view check: $* PASS" $(VIEW_BUILD)/view_check_$*.log

view-check-lef: $(VIEW_LEF) $(VIEW_DEF)
	$(PYTHON) flow/check_views.py --lef $(VIEW_LEF) --def $(VIEW_DEF) --tech-lef $(VIEW_TECH_LEF)

# The checks must fail on a copy of the slow view whose setup of cfg_req
# (rise, ideal edges) is 50 ps later, and on a copy of the abstract with
# cfg_ack 10 um further north, each on that item alone.
VIEW_FAIL = $(VIEW_BUILD)/fail

view-check-fail: $(VIEW_LIB_slow) $(VIEW_LEF)
	mkdir -p $(VIEW_FAIL)
	perl -0pe 's/(pin\("cfg_req"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")([-0-9.]+)/$$1 . sprintf("%.5f", $$2 + 0.05)/se' \
		$(VIEW_LIB_slow) > $(VIEW_FAIL)/setup_late_slow.lib
	perl -0pe 's/(PIN cfg_ack\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/sprintf("%s%s %.3f %s %.3f", $$1, $$2, $$3 + 10, $$4, $$5 + 10)/se' \
		$(VIEW_LEF) > $(VIEW_FAIL)/pin_moved.lef
	! cmp -s $(VIEW_LIB_slow) $(VIEW_FAIL)/setup_late_slow.lib
	! cmp -s $(VIEW_LEF) $(VIEW_FAIL)/pin_moved.lef
	if $(MAKE) -s -f tools/views.mk view-check-slow VIEW_BUILD=$(VIEW_FAIL) VIEW_LIB_slow=$(VIEW_FAIL)/setup_late_slow.lib \
		> $(VIEW_FAIL)/slow.txt 2>&1; then echo "view-check-fail: the slow check passed the changed view"; false; fi
	grep "FAIL" $(VIEW_FAIL)/slow.txt
	test "$$(grep -c '^view check: FAIL slow' $(VIEW_FAIL)/slow.txt)" = 1
	grep -q '^view check: FAIL slow setup cfg_req rise (cfg_clk)' $(VIEW_FAIL)/slow.txt
	if $(MAKE) -s -f tools/views.mk view-check-lef VIEW_LEF=$(VIEW_FAIL)/pin_moved.lef \
		> $(VIEW_FAIL)/lef.txt 2>&1; then echo "view-check-fail: the LEF check passed the moved pin"; false; fi
	grep "FAIL" $(VIEW_FAIL)/lef.txt
	! grep '^view check: FAIL lef' $(VIEW_FAIL)/lef.txt | grep -v '^view check: FAIL lef pin cfg_ack: '
	grep -q '^view check: FAIL lef pin cfg_ack: ' $(VIEW_FAIL)/lef.txt
