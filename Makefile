# ============================================================================
# Makefile
# Build, check and sign off kirtle_npa
# ============================================================================

TOP        := kirtle_npa
BUILD      := build
NPROC      ?= 4

export TOP BUILD NPROC

.PHONY: all
all: gds route-def

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include eco/hold_cases.mk
include grade1200/grade.mk
include lp/lp.mk
include compact/compact.mk
include regfile/regfile.mk
include regfile/lockstep.mk
include lpr/lpr.mk
include scripts/case_runs.mk
include tests/monitors/monitors.mk

# ============================================================================
# Model and bench
# ============================================================================

.PHONY: model-test cases-check signoff-function signoff-early signoff signoff-full scan-shift-routed ci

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
CI_CHECKS      := lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/function

# Whole sign-off of the routed layout, then the project's own checks of the
# targets that the command does not measure. The placed DEF and netlist are
# built first, because the planted faults of the floorplan, placement and
# scan shift checks damage copies of them. Release 1.1, the 1.2 GHz grade,
# the low-power build and its derivatives (compact outline, register files,
# hold recovery) are built and signed off in folders of their own, beside
# them: they share only patched sources, which are made first. Release 1.7
# is compared with release 1.3 once both lanes have ended. Every step runs,
# and the target fails on any step that failed.
ECO_SIGNOFF_STEPS := eco-gds eco-route-def eco-route-picture eco-place-def eco-place-netlist \
                     eco-handoff eco-check-handoff eco-signoff-full eco-check-place \
                     eco-check-floorplan eco-clock-report eco-layout-figures eco-four-state \
                     eco-scan-shift-routed eco-macro-clock-pins eco-case-runs eco-hold-case-runs \
                     eco-tx-framing

GRADE_SIGNOFF_STEPS := grade-gds grade-route-def grade-route-picture grade-place-def grade-place-netlist \
                       grade-handoff grade-check-handoff grade-signoff-full grade-check-place \
                       grade-check-floorplan grade-clock-report grade-layout-figures grade-four-state \
                       grade-scan-shift-routed grade-macro-clock-pins grade-case-runs grade-tx-framing

LP_SIGNOFF_STEPS := lp-gds lp-route-def lp-route-picture lp-place-def lp-place-netlist \
                    lp-handoff lp-check-handoff lp-signoff-full lp-check-place lp-check-floorplan \
                    lp-clock-report lp-layout-figures lp-four-state lp-scan-shift-routed \
                    lp-hold-buffers lp-power-breakdown lp-macro-clock-pins lp-case-runs \
                    lp-tx-framing lp-load-monitor lp-hold-cells lp-tree-leaves

COMPACT_SIGNOFF_STEPS := compact-gds compact-route-def compact-route-picture compact-place-def \
                         compact-place-netlist compact-handoff compact-check-handoff compact-pin-order \
                         compact-signoff-full compact-check-place compact-check-floorplan \
                         compact-clock-report compact-layout-figures compact-four-state \
                         compact-scan-shift-routed compact-hold-buffers compact-equiv compact-equiv-scan \
                         compact-power-breakdown compact-macro-clock-pins compact-case-runs \
                         compact-tx-framing compact-load-monitor

REGFILE_SIGNOFF_STEPS := regfile-gds regfile-route-def regfile-route-picture regfile-place-def \
                         regfile-place-netlist regfile-handoff regfile-check-handoff \
                         regfile-pin-positions regfile-lockstep regfile-signoff-full \
                         regfile-check-place regfile-check-floorplan regfile-clock-report \
                         regfile-layout-figures regfile-four-state regfile-scan-shift \
                         regfile-scan-shift-routed regfile-hold-buffers regfile-equiv \
                         regfile-equiv-scan regfile-equiv-rtl regfile-power-breakdown \
                         regfile-macro-clock-pins regfile-case-runs regfile-tx-framing \
                         regfile-load-monitor regfile-access-monitor

LPR_SIGNOFF_STEPS := lpr-gds lpr-route-def lpr-route-netlist lpr-route-picture lpr-congestion-picture \
                     lpr-place-def lpr-place-netlist lpr-handoff lpr-check-handoff lpr-pin-positions \
                     lpr-hold-cells lpr-tree-leaves lpr-signoff-full lpr-check-place \
                     lpr-check-floorplan lpr-clock-report lpr-layout-figures lpr-four-state \
                     lpr-scan-shift lpr-scan-shift-routed lpr-equiv lpr-equiv-scan \
                     lpr-power-breakdown lpr-macro-clock-pins lpr-case-runs lpr-tx-framing \
                     lpr-load-monitor

# After the low-power build's lane and release 1.7's: the comparisons of
# release 1.7 against release 1.3 from the same run
LPR_COMPARE_STEPS := lpr-synth-compare lpr-hold-compare lpr-hold-base lpr-power-compare

RELEASE_SIGNOFF_STEPS := gds route-def route-picture place-def place-netlist handoff check-handoff \
                         signoff-full clock-report layout-figures four-state scan-shift-routed \
                         macro-clock-pins case-runs tx-framing

SIGNOFF_LOGS := $(BUILD)/signoff_steps

# Whole sign-off runs of the lanes at a time
SIGNOFF_SLOTS ?= 4

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	scripts/ci_steps.sh eco-src grade-src lp-src compact-src regfile-src lpr-src
	export SIGNOFF_SLOTS=$(SIGNOFF_SLOTS); \
	  scripts/ci_steps.sh $(RELEASE_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/releases.log 2>&1 & releases=$$!; \
	  scripts/ci_steps.sh $(ECO_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	  scripts/ci_steps.sh $(GRADE_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	  scripts/ci_steps.sh $(LP_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/lp.log 2>&1 & lp=$$!; \
	  scripts/ci_steps.sh $(REGFILE_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/regfile.log 2>&1 & regfile=$$!; \
	  scripts/ci_steps.sh $(LPR_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/lpr.log 2>&1 & lpr=$$!; \
	  scripts/ci_steps.sh $(COMPACT_SIGNOFF_STEPS) > $(SIGNOFF_LOGS)/compact.log 2>&1; compact=$$?; \
	  wait $$releases; releases=$$?; wait $$eco; eco=$$?; wait $$grade; grade=$$?; wait $$lp; lp=$$?; \
	  wait $$regfile; regfile=$$?; wait $$lpr; lpr=$$?; \
	  scripts/ci_steps.sh compact-power-compare regfile-power-compare $(LPR_COMPARE_STEPS) \
	    > $(SIGNOFF_LOGS)/power.log 2>&1; power=$$?; \
	  cat $(SIGNOFF_LOGS)/releases.log $(SIGNOFF_LOGS)/eco.log $(SIGNOFF_LOGS)/grade.log $(SIGNOFF_LOGS)/lp.log \
	    $(SIGNOFF_LOGS)/compact.log $(SIGNOFF_LOGS)/regfile.log $(SIGNOFF_LOGS)/lpr.log \
	    $(SIGNOFF_LOGS)/power.log; \
	  test $$releases = 0 -a $$eco = 0 -a $$grade = 0 -a $$lp = 0 -a $$compact = 0 -a $$regfile = 0 -a $$lpr = 0 \
	    -a $$power = 0

# A release run: every check, the release faults included, and nothing may
# stand open. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The planted faults run make in copies of the project. Without the calling
# make's flags, so that a grade's inner BUILD does not reach them.
SIGNOFF_ENV := env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL

signoff-full:
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) --release -j 4 $(SIGNOFF_FLAGS)

eco-signoff-full:
	$(SIGNOFF_ENV) signoff run $(ECO_CONFIG) --release -j 4 $(SIGNOFF_FLAGS)

scan-shift-routed: $(FLOW_ROUTED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(FLOW_ROUTED_NETLIST)

signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/early

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := config-sections model-test cases-check signoff-function synth place-def check-place \
            check-floorplan place-netlist equiv-scan scan-shift four-state signoff-early picture \
            eco-model-test eco-cases-check eco-function eco-four-state \
            grade-signoff-early lp-signoff-early compact-signoff-early \
            regfile-lockstep regfile-signoff-early regfile-check-floorplan regfile-pin-positions \
            case-runs eco-case-runs eco-hold-case-runs tx-framing regfile-access-monitor \
            regfile-load-monitor lp-load-monitor lpr-signoff-early lpr-pin-positions rx-latency

ci:
	scripts/ci_steps.sh $(CI_STEPS)
