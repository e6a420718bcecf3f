# ============================================================================
# case_runs.mk
# Extra top-level cases on a lane's own RTL
# ============================================================================

# The cases are read from the source tree that holds the RTL list, so a lane
# that points RTL_LIST at its patched copy also runs that copy's cases. For
# the release this is tests/cases.
CASE_RUNS      ?= lane_reset_words read_load swap_reads first_coef
CASE_DIR       ?= $(patsubst %rtl/,%,$(dir $(RTL_LIST)))tests/cases
CASE_RUNS_DIR  := $(BUILD)/checks/case_runs
CASE_SEED      ?= 16

# The bench runs at the period of the design's first clock, as the sign-off
# runs it, so the grade's cases run at 833 ps.
CASE_DESIGN    ?= $(HANDOFF_DESIGN)
CASE_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(CASE_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: case-runs eco-case-runs

# Every case runs, and the target fails on any that failed
case-runs:
	@status=0; for name in $(CASE_RUNS); do \
	  $(MAKE) --no-print-directory case-run-$$name || status=1; \
	done; exit $$status

case-run-%:
	@test -n "$(CASE_PERIOD_NS)" || { echo "case-run-$*: no clock period in $(CASE_DESIGN)"; exit 1; }
	@mkdir -p $(CASE_RUNS_DIR)
	$(MAKE) --no-print-directory sim \
	  SIM_ARGS="+test=$* +seed=$(CASE_SEED) +case_dir=$(CASE_DIR) +period_ns=$(CASE_PERIOD_NS)" \
	  > $(CASE_RUNS_DIR)/$*.log 2>&1; echo $$? > $(CASE_RUNS_DIR)/$*.status
	$(call bench_verdict,$(CASE_RUNS_DIR)/$*.log)

# ECO 1 shares the release's build folder, so its logs go beside its sources
eco-case-runs: $(ECO_STAMP)
	+$(MAKE) --no-print-directory case-runs RTL_LIST=$(ECO_RTL_LIST) CASE_DESIGN=eco/design.json \
	  CASE_RUNS_DIR=$(ECO_DIR)/checks/case_runs
