BUILD := build
CONFIG := signoff/khanka_dve.toml
PLACED_DEF := $(BUILD)/flow/results/3_place.def

.PHONY: all test signoff-ci early own-checks signoff clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/views.mk

# continuous integration
test: model-test vectors-check signoff-ci place floorplan-check equivalence equivalence-test-mode early

vectors-check:
	python3 tb/gen_vectors.py --check

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# own checks on the routed design
own-checks: latency xcheck scan-sim-routed slice-check clock-check utilization-check

# whole sign-off from a clean checkout
signoff: final handoff own-checks view-check
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
