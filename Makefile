PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
THREADS ?= 4
CONFIG := signoff/khanka_dve.toml

.PHONY: all test model-test vectors bench signoff-ci early floorplan-check equivalence \
        latency xcheck scan-sim own-checks signoff handoff clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk

# continuous integration
test: model-test signoff-ci place floorplan-check equivalence early

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

early: $(FLOW_PLACED_DEF)
	signoff run $(CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/early

# own checks after routing
own-checks: latency xcheck scan-sim slice-check clock-check utilization-check

# whole sign-off from a clean checkout
signoff: final handoff own-checks
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
