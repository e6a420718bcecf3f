# ============================================================================
# hold_cases.mk
# Bench runs of ECO 1's HOLD position cases
# ============================================================================

ECO_HOLD_RUNS     ?= hold_offsets hold_lanes
ECO_HOLD_RUNS_DIR := $(ECO_DIR)/checks/case_runs

# Bench seeds, after those of the ECO's own runs and extra benches
ECO_HOLD_SEED_hold_offsets := 18
ECO_HOLD_SEED_hold_lanes   := 19

# The inner make expands RTL_FILES from the ECO's file list, so the quotes
# keep it from this make and from the shell. The bench is the ECO copy's.
ECO_HOLD_FILES = '$$(RTL_FILES) $$(MACRO_MODELS) $(ECO_SRC)/tb/tb_output_checks.sv $(ECO_SRC)/tb/tb_kirtle_npa.sv'

.PHONY: eco-hold-case-runs

eco-hold-case-runs: $(addprefix eco-hold-case-run-,$(ECO_HOLD_RUNS))

eco-hold-case-run-%: $(ECO_STAMP)
	@mkdir -p $(ECO_HOLD_RUNS_DIR)
	$(MAKE) --no-print-directory sim RTL_LIST=$(ECO_RTL_LIST) SIM_FILES=$(ECO_HOLD_FILES) \
	  SIM_ARGS="+test=$* +seed=$(or $(ECO_HOLD_SEED_$*),1) +case_dir=$(ECO_SRC)/tests/cases" \
	  > $(ECO_HOLD_RUNS_DIR)/$*.log 2>&1; echo $$? > $(ECO_HOLD_RUNS_DIR)/$*.status
	$(call bench_verdict,$(ECO_HOLD_RUNS_DIR)/$*.log)
