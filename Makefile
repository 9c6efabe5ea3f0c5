BUILD := build
CONFIG := signoff/khanka_dve.toml
ECO_CONFIG := signoff/khanka_dve_field_overrun.toml
SPARE_CONFIG := signoff/khanka_dve_spare_cells.toml
METAL_CONFIG := signoff/khanka_dve_overrun_swap.toml
PLACED_DEF := $(BUILD)/flow/results/3_place.def

.PHONY: all test function-ci signoff-ci eco-model-test eco-signoff-ci spare-signoff-ci metal-signoff-ci early own-checks \
	signoff signoff-runs clean

all: place

include tb/bench.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include tools/views.mk

# continuous integration
test: model-test vectors-check eco-model-test metal-model-test function-ci place floorplan-check equivalence \
	equivalence-test-mode early

vectors-check:
	python3 tb/gen_vectors.py --check

# the function checks of 1.0 and of the patched copies of 1.1 and 1.3, side by
# side; 1.2 has the design of 1.1, so only its configuration, lock and design
# are checked
function-ci:
	$(MAKE) -j4 signoff-ci eco-signoff-ci spare-signoff-ci metal-signoff-ci

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# release 1.1 on its patched copy
eco-model-test: eco-copy
	cd $(BUILD)/eco/field_overrun/src && python3 -m unittest discover -s model -p 'test_*.py'

eco-signoff-ci: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_ci

spare-signoff-ci: eco-copy
	signoff validate $(SPARE_CONFIG)
	signoff run $(SPARE_CONFIG) --only lock,design --out $(BUILD)/signoff/spare_ci

# release 1.3 on its patched copy
metal-signoff-ci: metal-copy
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/metal_ci

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# own checks on the routed design
own-checks: latency xcheck scan-sim-routed slice-check clock-check utilization-check

# whole sign-off from a clean checkout: release 1.0 as released, the
# field-overrun ECO of 1.1 on its routed database, the spare-cell ECO of 1.2 on
# that, the metal-only ECO of 1.3 on that, the own checks of each, then the
# four sign-off runs side by side
signoff: final handoff own-checks view-check
	$(MAKE) -f tools/verify.mk equivalence-test-mode EQ_NETLIST=$(FLOW_BUILD)/results/6_final.v
	$(MAKE) eco-checks
	$(MAKE) spare-checks
	$(MAKE) metal-checks
	$(MAKE) -j4 signoff-runs

SIGNOFF_RUNS = $(addprefix signoff-run-,khanka_dve khanka_dve_field_overrun khanka_dve_spare_cells khanka_dve_overrun_swap)
signoff-runs: $(SIGNOFF_RUNS)

signoff-run-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
		grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff/$*.log; exit $$status

clean:
	rm -rf $(BUILD)/*
