# ============================================================================
# grade.mk
# The 1.2 GHz grade of kirtle_npa: sources, layout, checks and sign-off
# ============================================================================

GRADE          := 1200
GRADE_HOME     := grade$(GRADE)
GRADE_BUILD    := $(BUILD)/grade$(GRADE)
GRADE_SRC      := $(GRADE_BUILD)/src
GRADE_PATCHES  := $(sort $(wildcard $(GRADE_HOME)/*.patch))
GRADE_STAMP    := $(GRADE_SRC)/.applied
GRADE_SIGNOFF  := signoff/$(TOP)_$(GRADE).toml
GRADE_SDC_DIR  := $(GRADE_HOME)/constraints

# The period of the grade's clocks and its setup uncertainty, in ps, and
# the boundary-timing tolerance scaled from release 1.0's 9 ps at 909 ps
GRADE_PERIOD       := 833.0
GRADE_UNCERTAINTY  := 25.0
GRADE_TOLERANCE    := 8.25

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A copy of ECO 1's patched sources, with the grade's patches in name order.
# rtl/ and eco/ stay those of releases 1.0 and 1.1.
.PHONY: grade-src

grade-src: $(GRADE_STAMP)

$(GRADE_STAMP): $(ECO_STAMP) $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@if find $(GRADE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "grade-src: a patch left rejects"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Inner make
# ----------------------------------------------------------------------------
# Each grade-NAME target runs the project's own NAME target with every input
# pointed at the grade. Every folder follows BUILD, so the release's folders
# and stamps are never touched. The settings file includes the release's and
# both go into the stage stamps. The hand-off views are committed in a
# folder of their own, and the boundary timing runs at the grade's period.
GRADE_MAKE = $(MAKE) --no-print-directory \
             BUILD=$(GRADE_BUILD) \
             RTL_LIST=$(GRADE_SRC)/rtl/$(TOP).f \
             SDC_FUNC=$(GRADE_SDC_DIR)/$(TOP)_func.sdc \
             SDC_SHIFT=$(GRADE_SDC_DIR)/$(TOP)_shift.sdc \
             FLOW_SDC=$(GRADE_SDC_DIR)/$(TOP)_func.sdc \
             FLOW_SHIFT_SDC=$(GRADE_SDC_DIR)/$(TOP)_shift.sdc \
             FLOW_CONFIG=$(GRADE_HOME)/config.mk \
             FLOW_CONFIG_FILES="flow/config.mk $(GRADE_HOME)/config.mk" \
             SIGNOFF_CONFIG=$(GRADE_SIGNOFF) \
             HANDOFF_CONSTRAINTS=$(GRADE_SDC_DIR) \
             HANDOFF_DESIGN=$(GRADE_HOME)/design.json \
             HANDOFF_COMMIT_DIR=handoff/grade$(GRADE) \
             BOUNDARY_PERIOD=$(GRADE_PERIOD) \
             BOUNDARY_UNCERTAINTY=$(GRADE_UNCERTAINTY) \
             BOUNDARY_TOLERANCE=$(GRADE_TOLERANCE)

# The project's targets that the grade runs as they are
GRADE_TARGETS := synth synth-units place-def place-netlist picture check-place check-floorplan \
                 cts grt route final gds route-def route-netlist route-picture \
                 clock-report layout-figures four-state scan-shift scan-shift-routed \
                 handoff check-handoff equiv equiv-scan signoff-function \
                 signoff-early signoff-full placed-paths \
                 macro-clock-pins case-runs tx-framing

.PHONY: $(addprefix grade-,$(GRADE_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
GRADE_MAKE_FLAGS ?=

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_STAMP)
	+$(GRADE_MAKE) $(GRADE_MAKE_FLAGS) $*

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The grade keeps release 1.0's abstract and pin order, which stay in
# handoff/ and are compared there. Only its own views are committed.
GRADE_HANDOFF_DIR    := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_COMMIT := handoff/grade$(GRADE)

.PHONY: grade-handoff-commit

grade-handoff-commit: grade-handoff
	@mkdir -p $(GRADE_HANDOFF_COMMIT)
	cp $(addprefix $(GRADE_HANDOFF_DIR)/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) $(GRADE_HANDOFF_COMMIT)/
