# ============================================================================
# lpr.mk
# The hold recovery of the low-power build of kirtle_npa (release 1.7):
# release 1.3's netlist re-laid in release 1.0's slot
# ============================================================================

LPR_HOME     := lpr
LPR_BUILD    ?= $(BUILD)/lpr
LPR_SRC      := $(LPR_BUILD)/src
LPR_STAMP    := $(LPR_SRC)/.applied
LPR_SIGNOFF  := signoff/$(TOP)_lpr.toml

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A copy of release 1.3's patched sources (ECO 1's patches, then the
# low-power patch), with no patch of its own, synthesized in the build's
# own folder.
.PHONY: lpr-src

lpr-src: $(LPR_STAMP)

$(LPR_STAMP): $(LP_STAMP)
	rm -rf $(LPR_SRC) && mkdir -p $(LPR_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(LPR_SRC)/
	touch $@

# ----------------------------------------------------------------------------
# Inner make
# ----------------------------------------------------------------------------
# Each lpr-NAME target runs the project's own NAME target with every input
# pointed at the build. Up to the placement the settings are release 1.3's.
# From the tree stage on, the build takes release 1.3's tree aim and chain
# restitching and its power recovery after routing, with:
#   - the RX lane trees built first on their own options, each capture flop
#     in its pin's row behind four matched BUFx2, as in release 1.4, so that
#     the shift-mode repair no longer sets each RX input's delay;
#   - the register files' leaves one level up the ACLK tree, as in release
#     1.4; the coefficient macro keeps its leaf, since one level up it took
#     the skew to 77.7 ps there;
#   - one or two BUFx2 beside each macro input pin that still misses the
#     repair's margin (lpr/macro_pin_buffers.tcl);
#   - hold repair of the ends that miss its margin only, as in release 1.5.
# The leaf clusters stay the builder's, as release 1.3's tree breakdown
# gives no cause to change them.
LPR_MACRO_UP      ?= fakeregfile_64x64
LPR_LANE_DELAY    ?= BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
LPR_PIN_BUFFER    ?= BUFx2_ASAP7_75t_R
LPR_PIN_BUFFERS   ?= 2
LPR_PIN_SETUP     ?= 20

LPR_TREE_SETTINGS = PRE_CTS_TCL=$(abspath $(COMPACT_HOME)/pre_tree.tcl) \
                    FLOW_CTS_TCL=$(abspath flow/cts.tcl) \
                    REPAIR_TIMING_OPTIONS=$(subst $(space),$(comma),$(LPR_REPAIR_OPTIONS)) \
                    LANE_CLOCK_BUFFERS=$(subst $(space),$(comma),$(CLOCK_BUFFERS)) \
                    LANE_CTS_OPTIONS=$(subst $(space),$(comma),$(COMPACT_LANE_CTS_OPTIONS)) \
                    SCAN_RESTITCH_TCL=$(abspath $(LPR_HOME)/post_tree.tcl) \
                    COMPACT_TREE_DIR=$(abspath $(COMPACT_HOME)) \
                    RESTITCH_TCL=$(abspath flow/scan_restitch.tcl) \
                    MACRO_LEAVES_UP=$(LPR_MACRO_UP) \
                    LANE_DELAY_CELLS=$(subst $(space),$(comma),$(strip $(LPR_LANE_DELAY))) \
                    MACRO_PIN_BUFFER=$(LPR_PIN_BUFFER) \
                    MACRO_PIN_BUFFERS_MAX=$(LPR_PIN_BUFFERS) \
                    MACRO_PIN_SETUP_FLOOR=$(LPR_PIN_SETUP)

LPR_FLOW_SETTINGS ?= PNR_CTS_OPTIONS="$(LP_PNR_CTS_OPTIONS)" \
                     CTS_LAYOUT_SETTINGS="$(LPR_TREE_SETTINGS)" \
                     CTS_LAYOUT_SCRIPTS="$(COMPACT_HOME)/pre_tree.tcl $(LPR_HOME)/post_tree.tcl \
                       $(COMPACT_HOME)/macro_leaves.tcl $(COMPACT_HOME)/lane_trees.tcl \
                       $(LPR_HOME)/macro_pin_buffers.tcl flow/scan_restitch.tcl" \
                     FINAL_LAYOUT_SETTINGS="$(LP_RECOVERY_SETTINGS)" \
                     FINAL_LAYOUT_SCRIPTS=flow/power_recovery.tcl

LPR_MAKE = $(MAKE) --no-print-directory \
           BUILD=$(LPR_BUILD) \
           RTL_LIST=$(LPR_SRC)/rtl/$(TOP).f \
           FLOW_CONFIG=$(LPR_HOME)/config.mk \
           FLOW_CONFIG_FILES="flow/config.mk $(LPR_HOME)/config.mk" \
           SIGNOFF_CONFIG=$(LPR_SIGNOFF) \
           HANDOFF_DESIGN=$(LPR_HOME)/design.json \
           HANDOFF_COMMIT_DIR=handoff/lpr \
           CLOCK_LIMITS="all_lanes_skew=30" \
           $(LPR_FLOW_SETTINGS)

LPR_TARGETS := synth synth-units place-def place-netlist picture check-place \
               floorplan place-gp place cts grt route final gds route-def route-netlist \
               route-picture clock-report layout-figures four-state scan-shift-routed \
               handoff check-handoff equiv equiv-scan signoff-function \
               signoff-early signoff-full placed-paths congestion-picture \
               macro-clock-pins case-runs tx-framing load-monitor

.PHONY: $(addprefix lpr-,$(LPR_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
LPR_MAKE_FLAGS ?=

$(addprefix lpr-,$(LPR_TARGETS)): lpr-%: $(LPR_STAMP)
	+$(LPR_MAKE) $(LPR_MAKE_FLAGS) $*

# The build keeps release 1.0's abstract and pin file, which stay in
# handoff/ and are compared there. Only its own views are committed.
.PHONY: lpr-handoff-commit

lpr-handoff-commit: lpr-handoff
	@mkdir -p handoff/lpr
	cp $(addprefix $(LPR_BUILD)/handoff/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) handoff/lpr/

# The placed layout holds the chains of the first stitching, whose file the
# restitching after the tree keeps as scan_chains_placed.txt. Before the
# tree (as in CI) the chain file is still the first stitching's.
.PHONY: lpr-check-floorplan lpr-scan-shift

LPR_PLACED_CHAINS = $(or $(wildcard $(LPR_BUILD)/flow/scan_chains_placed.txt), \
                         $(LPR_BUILD)/flow/scan_chains.txt)

lpr-check-floorplan: $(LPR_STAMP)
	+$(LPR_MAKE) $(LPR_MAKE_FLAGS) check-floorplan \
	  SCAN_CHAINS_FILE=$(abspath $(strip $(LPR_PLACED_CHAINS)))

lpr-scan-shift: $(LPR_STAMP)
	+$(LPR_MAKE) $(LPR_MAKE_FLAGS) scan-shift \
	  SCAN_CHAIN_LIST=$(LPR_BUILD)/flow/scan_chains_placed.txt

# ----------------------------------------------------------------------------
# Pins against release 1.0
# ----------------------------------------------------------------------------
# Every signal pin keeps release 1.0's edge, index along the edge, port,
# direction, layer and position, on the placed layout.
LPR_PLACED_PINS := $(LPR_BUILD)/checks/placed_pins.txt

.PHONY: lpr-pin-positions

$(LPR_PLACED_PINS): $(LPR_BUILD)/flow/$(TOP)_placed.def flow/pin_order.tcl
	@mkdir -p $(@D)
	tclsh flow/pin_order.tcl $< $@ || { rm -f $@; exit 1; }

lpr-pin-positions: $(LPR_PLACED_PINS)
	python3 scripts/pin_order_compare.py --positions handoff/$(TOP)_pins.txt $(LPR_PLACED_PINS)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
.PHONY: lpr-power-breakdown lpr-power-compare

lpr-power-breakdown:
	+$(LPR_MAKE) power-breakdown \
	  POWER_SIGNOFF=$(or $(LPR_POWER_SIGNOFF),$(BUILD)/signoff/$(TOP)_lpr)

# The standard cells' power, leakage and cell area of the build against
# release 1.3's, from the release runs' power checks over the same
# sample-phase window, in the same make signoff
lpr-power-compare:
	python3 scripts/power_compare.py $(BUILD)/signoff/$(TOP)_lp/report.json \
	  $(BUILD)/signoff/$(TOP)_lpr/report.json --labels "release 1.3" "release 1.7" --leakage \
	  --cell-area $(LP_BUILD)/checks/layout/layout_figures.log $(LPR_BUILD)/checks/layout/layout_figures.log

# After both lanes: the build synthesizes release 1.3's sources in its own
# folder and must give release 1.3's netlist, byte for byte, and from it
# release 1.3's placed layout
.PHONY: lpr-synth-compare

lpr-synth-compare:
	cmp $(LP_BUILD)/synth/$(TOP).v $(LPR_BUILD)/synth/$(TOP).v
	cmp $(LP_BUILD)/flow/$(TOP)_placed.def $(LPR_BUILD)/flow/$(TOP)_placed.def
	@echo "lpr-synth-compare: synthesized netlist and placed DEF equal to release 1.3's"

# ----------------------------------------------------------------------------
# Cells added for hold
# ----------------------------------------------------------------------------
# The build's count with its ceilings: half of release 1.3's cells added for
# hold by the same count (1,604), and a third of those on its macro inputs
# (1,036), from release 1.3's layout of release 1.8 (Run Record: Set Start
# under Read Load, Release 1.8, section 3).
LPR_HOLD_BASE     := --base-total 1604 --base-macro 1036
LPR_HOLD_CEILINGS := --max-total 802 --max-macro 345

.PHONY: lpr-hold-cells lp-hold-cells lpr-tree-leaves lp-tree-leaves lpr-hold-compare lpr-hold-base

lpr-hold-cells: $(LPR_STAMP)
	+$(LPR_MAKE) $(LPR_MAKE_FLAGS) hold-cells HOLD_LABEL="release 1.7" \
	  HOLD_CEILINGS="$(LPR_HOLD_CEILINGS)"

lp-hold-cells: $(LP_STAMP)
	+$(LP_MAKE) hold-cells HOLD_LABEL="release 1.3"

lpr-tree-leaves: $(LPR_STAMP)
	+$(LPR_MAKE) tree-leaves HOLD_LABEL="release 1.7"

lp-tree-leaves: $(LP_STAMP)
	+$(LP_MAKE) tree-leaves HOLD_LABEL="release 1.3"

# After both lanes: the build's count against release 1.3's from the same
# run, whose figures must be those that the ceilings come from
lpr-hold-compare:
	python3 scripts/hold_cells.py compare $(LP_BUILD)/checks/hold/hold_cells.json \
	  $(LPR_BUILD)/checks/hold/hold_cells.json $(LPR_HOLD_BASE)

# After both lanes: the build's count, with its ceilings, must fail on
# release 1.3's layout
LPR_HOLD_BASE_LOG := $(LP_BUILD)/checks/hold_base/count.log

lpr-hold-base: $(LP_STAMP)
	@mkdir -p $(dir $(LPR_HOLD_BASE_LOG))
	@$(LP_MAKE) hold-cells HOLD_LABEL="release 1.3, the build's ceilings" \
	  HOLD_DIR=$(LP_BUILD)/checks/hold_base HOLD_CEILINGS="$(LPR_HOLD_CEILINGS)" \
	  > $(LPR_HOLD_BASE_LOG) 2>&1; status=$$?; \
	  grep -E '^  (all kinds|macro input|ceiling)|hold_cells:' $(LPR_HOLD_BASE_LOG); \
	  if test $$status != 0 && grep -q 'above its ceiling' $(LPR_HOLD_BASE_LOG); then \
	    echo "lpr-hold-base: PASS, the count fails release 1.3's layout"; \
	  else echo "lpr-hold-base: FAIL, the count did not fail release 1.3's layout"; exit 1; fi
