BUILD := build
CONFIG := signoff/khanka_dve.toml
PLACED_DEF := $(BUILD)/flow/results/3_place.def

.PHONY: all test signoff-ci early own-checks pin-check pin-check-fail signoff signoff-run release-4.1 clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/views.mk
include tools/capture.mk
include tests/fault/fault.mk

# continuous integration
test: model-test vectors-check fault-sim-check signoff-ci read-check wrapper-check wrapper-mutants place floorplan-check \
	utilization-check utilization-check-fail equivalence equivalence-test-mode bench-plain-write plain-write-mutants \
	shift-entry early

vectors-check:
	python3 tb/gen_vectors.py --check

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# pins of the new abstract against the hand-off of release 4.1: names, sides,
# layers and the order along each side; the outline is new, so the places move
PIN_REFERENCE ?= views/release_4_1/khanka_dve.lef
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
own-checks: latency xcheck xweight read-check bench-mutants bench-plain-write plain-write-mutants shift-entry wrapper-check \
	wrapper-mutants scan-sim-routed slice-check clock-check \
	stall-check utilization-check utilization-check-fail spare-check spare-check-fail pin-check pin-check-fail feed-points-check \
	sram-paths sce-paths sce-paths-fail capture-sim capture-sim-fail capture-sim-stuck fault-sim

# whole sign-off from a clean checkout: release 5.0 to GDS with its post-route
# timing ECO and hand-off views, the own checks, the view check, equivalence of
# the routed netlist with the RTL at test_mode 0 and 1, and the sign-off run
signoff: final handoff own-checks view-check
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) signoff-run

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-run:
	mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/khanka_dve > $(BUILD)/signoff/khanka_dve.log 2>&1; status=$$?; \
		grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff/khanka_dve.log; exit $$status

# Release 4.1, rebuilt and signed off from its own commit in a git worktree
# under build/. That commit's make signoff rebuilds 4.0 and then 4.1 on it,
# and its make release-3.0 reaches 3.0 and, through it, every release before.
# A checkout without that history stops here. No locked copy stands beside
# the worktree, so its lock check has nothing to compare with there.
# RELEASE_4_1_GOALS picks other goals of that commit's Makefile.
RELEASE_4_1 := 5f9f038
RELEASE_4_1_TREE := $(BUILD)/release_4_1
RELEASE_4_1_GOALS ?= signoff
release-4.1:
	git cat-file -e $(RELEASE_4_1)^{commit} || (echo "release-4.1: this checkout lacks commit $(RELEASE_4_1)"; false)
	if [ ! -e $(RELEASE_4_1_TREE)/.git ]; then git worktree prune; \
		git worktree add --detach $(RELEASE_4_1_TREE) $(RELEASE_4_1); fi
	test "$$(git -C $(RELEASE_4_1_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_4_1)^{commit})"
	test -z "$$(git -C $(RELEASE_4_1_TREE) status --porcelain)"
	$(MAKE) -C $(RELEASE_4_1_TREE) $(RELEASE_4_1_GOALS)

clean:
	rm -rf $(BUILD)/*
