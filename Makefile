BUILD := build
CONFIG := signoff/khanka_dve.toml
PLACED_DEF := $(BUILD)/flow/results/3_place.def

.PHONY: all test function-ci signoff-ci gate-signoff-ci early own-checks pin-check pin-check-fail signoff signoff-run \
	signoff-run-gate gate-checks release-3.0 clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/views.mk
include tools/gate_test_enable.mk
include tools/capture.mk
include tests/fault/fault.mk

# continuous integration
test: model-test vectors-check fault-sim-check function-ci read-check wrapper-check wrapper-mutants place floorplan-check equivalence equivalence-test-mode \
	equivalence-release equivalence-release-fail early

vectors-check:
	python3 tb/gen_vectors.py --check

function-ci:
	$(MAKE) -j2 signoff-ci gate-signoff-ci

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# release 4.1 on its patched copy
GATE_CI_CHECKS = lock,design,bench,coverage,mutants
gate-signoff-ci: gate-copy
	signoff run $(GATE_CONFIG) --only $(GATE_CI_CHECKS) --out $(BUILD)/signoff/gate_ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# pins of the new abstract against the hand-off of release 3.0: names, sides,
# layers and the order along each side; the outline is derived again, so the
# places move
PIN_REFERENCE ?= views/release_3_0/khanka_dve.lef
PIN_LEF ?= $(HANDOFF)/khanka_dve.lef
PIN_BUILD = $(BUILD)/pins
pin-check:
	$(PYTHON) flow/check_pins.py --reference $(PIN_REFERENCE) --lef $(PIN_LEF)

# the reference against itself and a shrunk copy must pass; every bad copy
# must fail with the status and the kind of line given (name:status:kind)
PIN_FAIL_CASES = swap:1:order side:1:side layer:1:layer rename:1:missing inset:1:edge stretch:1:edge bad_rect:2:error
pin-check-fail:
	mkdir -p $(PIN_BUILD)
	$(PYTHON) flow/check_pins.py --reference $(PIN_REFERENCE) --lef $(PIN_REFERENCE)
	$(PYTHON) flow/perturb_pins.py shrink $(PIN_REFERENCE) $(PIN_BUILD)/shrink.lef
	$(PYTHON) flow/check_pins.py --reference $(PIN_REFERENCE) --lef $(PIN_BUILD)/shrink.lef
	for entry in $(PIN_FAIL_CASES); do \
		name=$${entry%%:*}; status=$$(echo $$entry | cut -d: -f2); kind=$${entry##*:}; \
		$(PYTHON) flow/perturb_pins.py $$name $(PIN_REFERENCE) $(PIN_BUILD)/$$name.lef || exit 1; \
		$(PYTHON) flow/check_pins.py --reference $(PIN_REFERENCE) --lef $(PIN_BUILD)/$$name.lef > $(PIN_BUILD)/$$name.log 2>&1; \
		got=$$?; \
		if [ $$got -ne $$status ] || ! grep -q "^$$kind: " $(PIN_BUILD)/$$name.log; then \
			echo "pin-check-fail: the $$name case gave status $$got, wanted $$status and a \"$$kind:\" line"; \
			cat $(PIN_BUILD)/$$name.log; exit 1; fi; \
		grep "^$$kind: " $(PIN_BUILD)/$$name.log | head -2; \
	done

# own checks on the routed design
own-checks: latency xcheck xweight read-check bench-mutants wrapper-check wrapper-mutants scan-sim-routed slice-check clock-check utilization-check \
	spare-check spare-check-fail pin-check pin-check-fail feed-points-check

# own checks on the 4.1 layout
gate-checks: gate-handoff gate-layers gate-masks gate-masks-fail gate-view-check gate-pin-check gate-equivalence gate-equivalence-released \
		gate-equivalence-capture gate-scan-sim gate-xcheck gate-spare-check gate-spare-check-fail gate-sce-paths \
		gate-sce-paths-fail capture-sim capture-sim-fail capture-sim-stuck fault-sim fault-sim-check
	$(MAKE) -f tools/flow.mk slice-check CHECK_DEF=$(GATE_RESULTS)/6_final.def
	$(MAKE) -f tools/flow.mk clock-check CHECK_ODB=$(GATE_RESULTS)/6_final.odb CHECK_SPEF=$(GATE_SPEF_slow)
	$(MAKE) -f tools/flow.mk stall-check CHECK_ODB=$(GATE_RESULTS)/6_final.odb

# whole sign-off from a clean checkout: release 4.0 to GDS with its post-route
# timing ECO and hand-off views, the own checks, the view check, equivalence of
# the routed netlist with the RTL at test_mode 0 and 1 and of the RTL with that
# of release 3.0 outside the SRAM wrappers, the 4.0 sign-off run; then the
# metal-only change of 4.1 on the routed 4.0 database, its own checks and its
# sign-off run
signoff: final handoff own-checks view-check
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f tools/verify.mk equivalence-release equivalence-release-fail
	$(MAKE) signoff-run
	$(MAKE) gate-checks
	$(MAKE) signoff-run-gate

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-run:
	mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/khanka_dve > $(BUILD)/signoff/khanka_dve.log 2>&1; status=$$?; \
		grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff/khanka_dve.log; exit $$status

signoff-run-gate:
	mkdir -p $(BUILD)/signoff
	signoff run $(GATE_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/khanka_dve_gate_test_enable \
		> $(BUILD)/signoff/khanka_dve_gate_test_enable.log 2>&1; status=$$?; \
		grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff/khanka_dve_gate_test_enable.log; exit $$status

# Release 3.0, rebuilt and signed off from its own commit in a git worktree
# under build/. That commit's make release-2.0 rebuilds release 2.0 in the
# same way, and 2.0's make release-1.3 releases 1.0 to 1.3. No locked copy
# stands beside the worktree, so its lock check has nothing to compare with
# there. RELEASE_3_0_GOALS picks other goals of that commit's Makefile.
RELEASE_3_0 := 6a69e1f
RELEASE_3_0_TREE := $(BUILD)/release_3_0
RELEASE_3_0_GOALS ?= signoff
release-3.0:
	if [ ! -e $(RELEASE_3_0_TREE)/.git ]; then git worktree prune; \
		git worktree add --detach $(RELEASE_3_0_TREE) $(RELEASE_3_0); fi
	test "$$(git -C $(RELEASE_3_0_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_3_0)^{commit})"
	test -z "$$(git -C $(RELEASE_3_0_TREE) status --porcelain)"
	$(MAKE) -C $(RELEASE_3_0_TREE) $(RELEASE_3_0_GOALS)

clean:
	rm -rf $(BUILD)/*
