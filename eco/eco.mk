# ============================================================================
# eco.mk
# ECO 1: patched sources, synthesis and function checks
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_TREES      := rtl model tb tests
ECO_CONFIG     := signoff/$(TOP)_eco1.toml
ECO_RTL_LIST   := $(ECO_SRC)/rtl/$(TOP).f
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_SYNTH      := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-src eco-synth eco-model-test eco-cases-check eco-function

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches apply in name order to a
# copy, and any patch that does not apply cleanly stops the build.
ECO_STAMP      := $(ECO_SRC)/.applied
ECO_INPUTS     := $(shell find $(ECO_TREES) -type f 2>/dev/null)

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-src: a patch left rejects"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The equivalence checks of the ECO compare its netlist with this one.
# The inner make builds the same file by the synthesis rule itself.
eco-synth: $(ECO_SYNTH)

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH): $(ECO_STAMP)
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# ----------------------------------------------------------------------------
# Model, cases and bench of the patched design
# ----------------------------------------------------------------------------
eco-model-test: $(ECO_STAMP)
	cd $(ECO_SRC) && python3 model/test_model.py

# The patched cases must be exactly what the patched generator writes
eco-cases-check: $(ECO_STAMP)
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO_DIR)/cases)
	diff -r -q -x README.rst -x solver $(ECO_DIR)/cases $(ECO_SRC)/tests/cases

eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS) --out $(ECO_DIR)/signoff/function


# ============================================================================
# Layout of release 1.1
# ============================================================================
# Release 1.1 is laid out from its patched RTL by release 1.0's flow and
# settings, so that it keeps release 1.0's core, fences, macro places, pins
# and spares. Each eco-NAME target runs the project's own NAME target with
# every input pointed at the build. The inner make's folders follow BUILD,
# so the release's folders and stamps are never touched, and its synthesis
# folder is the one that eco-synth writes.
ECO_FLOW       := $(ECO_DIR)/flow
ECO_ROUTED_DEF := $(ECO_FLOW)/$(TOP)_routed.def
ECO_NETLIST    := $(ECO_FLOW)/$(TOP)_routed.v

ECO_MAKE = $(MAKE) --no-print-directory \
           BUILD=$(ECO_DIR) \
           RTL_LIST=$(ECO_RTL_LIST) \
           SIGNOFF_CONFIG=$(ECO_CONFIG) \
           HANDOFF_DESIGN=eco/design.json \
           HANDOFF_COMMIT_DIR=handoff/eco1

ECO_TARGETS := place-def place-netlist picture check-place check-floorplan \
               cts grt route final gds route-def route-netlist route-picture \
               clock-report layout-figures scan-shift scan-shift-routed \
               handoff check-handoff equiv equiv-scan signoff-early placed-paths

.PHONY: $(addprefix eco-,$(ECO_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
ECO_MAKE_FLAGS ?=

$(addprefix eco-,$(ECO_TARGETS)): eco-%: $(ECO_STAMP)
	+$(ECO_MAKE) $(ECO_MAKE_FLAGS) $*

.PHONY: eco-four-state

eco-four-state: $(ECO_STAMP)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl \
	  CHECKS_DIR=$(ECO_DIR)/checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 1.1 keeps release 1.0's abstract and pin order, which stay in
# handoff/ and are compared there. Only its own views are committed.
ECO_HANDOFF_DIR    := $(ECO_DIR)/handoff
ECO_HANDOFF_COMMIT := handoff/eco1

.PHONY: eco-handoff-commit

eco-handoff-commit: eco-handoff
	@mkdir -p $(ECO_HANDOFF_COMMIT)
	cp $(addprefix $(ECO_HANDOFF_DIR)/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) $(ECO_HANDOFF_COMMIT)/
