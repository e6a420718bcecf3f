# ============================================================================
# Makefile
# Build, check and sign off kirtle_npa
# ============================================================================

TOP        := kirtle_npa
BUILD      := build
NPROC      ?= 4

export TOP BUILD NPROC

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include scripts/checks.mk

# ============================================================================
# Model and bench
# ============================================================================

.PHONY: model-test cases-check signoff-function signoff-early signoff ci

model-test:
	python3 model/test_model.py
	python3 model/test_solver.py
	python3 model/gen_solver.py --check

# The committed cases must be exactly what the generator writes
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x README.rst -x solver $(BUILD)/cases tests/cases

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CHECKS      := lock,design,bench,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/early

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := model-test cases-check signoff-function synth place-def check-place \
            check-floorplan place-netlist equiv-scan scan-shift four-state signoff-early picture

ci:
	scripts/ci_steps.sh $(CI_STEPS)
