BUILD := build
CONFIG := signoff/khanka_dve.toml
PLACED_DEF := $(BUILD)/flow/results/3_place.def

.PHONY: all test function-ci signoff-ci early own-checks pin-check pin-check-fail signoff signoff-run release-1.3 clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/views.mk

# continuous integration
test: model-test vectors-check function-ci read-check place floorplan-check equivalence equivalence-test-mode \
	equivalence-release equivalence-release-fail early

vectors-check:
	python3 tb/gen_vectors.py --check

function-ci: signoff-ci

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# pins of the new abstract against the hand-off of release 1.3: names, sides,
# layers and the order along each side
PIN_REFERENCE ?= views/release_1_3/khanka_dve.lef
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
own-checks: latency xcheck read-check scan-sim-routed slice-check clock-check utilization-check spare-check spare-check-fail \
	pin-check pin-check-fail

# whole sign-off from a clean checkout: release 2.0 to GDS with its post-route
# timing ECO and hand-off views, the own checks, the view check, equivalence of
# the routed netlist with the RTL at test_mode 0 and 1 and of the RTL with that
# of release 1.3, then the sign-off run
signoff: final handoff own-checks view-check
	$(MAKE) -f tools/verify.mk equivalence EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f tools/verify.mk equivalence-release equivalence-release-fail
	$(MAKE) signoff-run

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-run:
	mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/khanka_dve > $(BUILD)/signoff/khanka_dve.log 2>&1; status=$$?; \
		grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff/khanka_dve.log; exit $$status

# Release 1.3 (with 1.0 to 1.2 under it), rebuilt and signed off from its own
# commit in a git worktree under build/. No locked copy stands beside the
# worktree, so its lock check has nothing to compare with there. Its make
# signoff runs four sign-offs side by side; where memory runs short, one of
# them can be run again alone, for example with
# RELEASE_1_3_GOALS=signoff-run-khanka_dve_overrun_swap.
RELEASE_1_3 := 54b0a23
RELEASE_1_3_TREE := $(BUILD)/release_1_3
RELEASE_1_3_GOALS ?= signoff
release-1.3:
	if [ ! -e $(RELEASE_1_3_TREE)/.git ]; then git worktree prune; \
		git worktree add --detach $(RELEASE_1_3_TREE) $(RELEASE_1_3); fi
	test "$$(git -C $(RELEASE_1_3_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_1_3)^{commit})"
	test -z "$$(git -C $(RELEASE_1_3_TREE) status --porcelain)"
	$(MAKE) -C $(RELEASE_1_3_TREE) $(RELEASE_1_3_GOALS)

clean:
	rm -rf $(BUILD)/*
