# ============================================================================
# compact.mk
# The compact outline of kirtle_npa (release 1.4): layout, checks, sign-off
# ============================================================================

COMPACT_HOME    := compact
COMPACT_BUILD   ?= $(BUILD)/compact
COMPACT_SRC     := $(COMPACT_BUILD)/src
COMPACT_PATCHES := $(sort $(wildcard $(COMPACT_HOME)/*.patch))
COMPACT_STAMP   := $(COMPACT_SRC)/.applied
COMPACT_SIGNOFF := signoff/$(TOP)_compact.toml

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A copy of release 1.3's patched sources (ECO 1's patches, then the
# low-power patch), with the derivative's own patches, if any, in name order.
.PHONY: compact-src

compact-src: $(COMPACT_STAMP)

$(COMPACT_STAMP): $(LP_STAMP) $(COMPACT_PATCHES)
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	@if find $(COMPACT_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "compact-src: a patch left rejects"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Inner make
# ----------------------------------------------------------------------------
# Each compact-NAME target runs the project's own NAME target with every
# input pointed at the derivative. It takes release 1.3's flow steps (gate
# copies, leaf slew aim, chains stitched again after the tree, threshold
# voltage after routing) and its recovery settings, with a tree of its own
# for the RX lanes. The constraints are the release's.
# The settings of the macro leaves and lane inputs after the tree
# Macro masters whose leaves hang one level up, separated by commas
COMPACT_MACRO_UP ?= fakeregfile_64x64
# Cells of the delay chain on each RX data input, from port buffer to flop
COMPACT_LANE_DELAY    ?= BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

comma := ,
empty :=
space := $(empty) $(empty)

COMPACT_TREE_SETTINGS = PRE_CTS_TCL=$(abspath $(COMPACT_HOME)/pre_tree.tcl) \
                        FLOW_CTS_TCL=$(abspath flow/cts.tcl) \
                        LANE_CLOCK_BUFFERS=$(subst $(space),$(comma),$(CLOCK_BUFFERS)) \
                        LANE_CTS_OPTIONS=$(subst $(space),$(comma),$(COMPACT_LANE_CTS_OPTIONS)) \
                        SCAN_RESTITCH_TCL=$(abspath $(COMPACT_HOME)/post_tree.tcl) \
                        RESTITCH_TCL=$(abspath flow/scan_restitch.tcl) \
                        MACRO_LEAVES_UP=$(COMPACT_MACRO_UP) \
                        LANE_DELAY_CELLS=$(subst $(space),$(comma),$(strip $(COMPACT_LANE_DELAY)))

COMPACT_FLOW_SETTINGS ?= PNR_CTS_OPTIONS="$(LP_PNR_CTS_OPTIONS)" \
                         CTS_LAYOUT_SETTINGS="$(COMPACT_TREE_SETTINGS)" \
                         CTS_LAYOUT_SCRIPTS="$(COMPACT_HOME)/pre_tree.tcl $(COMPACT_HOME)/post_tree.tcl \
                           $(COMPACT_HOME)/macro_leaves.tcl \
                           $(COMPACT_HOME)/lane_trees.tcl flow/scan_restitch.tcl" \
                         FINAL_LAYOUT_SETTINGS="$(LP_RECOVERY_SETTINGS)" \
                         FINAL_LAYOUT_SCRIPTS=flow/power_recovery.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory \
               BUILD=$(COMPACT_BUILD) \
               RTL_LIST=$(COMPACT_SRC)/rtl/$(TOP).f \
               FLOW_CONFIG=$(COMPACT_HOME)/config.mk \
               FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_HOME)/config.mk" \
               SIGNOFF_CONFIG=$(COMPACT_SIGNOFF) \
               HANDOFF_DESIGN=$(COMPACT_HOME)/design.json \
               HANDOFF_COMMIT_DIR=handoff/compact \
               CLOCK_LIMITS="all_lanes_skew=30" \
               $(COMPACT_FLOW_SETTINGS)

COMPACT_TARGETS := synth synth-units place-def place-netlist picture check-place \
                   floorplan place-gp place cts grt route final gds route-def route-netlist \
                   route-picture clock-report layout-figures four-state scan-shift-routed \
                   handoff handoff-commit check-handoff equiv equiv-scan signoff-function \
                   signoff-early signoff-full placed-paths congestion-picture \
                   macro-clock-pins case-runs tx-framing load-monitor

.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
COMPACT_MAKE_FLAGS ?=

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: $(COMPACT_STAMP)
	+$(COMPACT_MAKE) $(COMPACT_MAKE_FLAGS) $*

# The placed layout holds the chains of the first stitching, whose file the
# restitching after the tree keeps as scan_chains_placed.txt.
.PHONY: compact-check-floorplan compact-scan-shift

compact-check-floorplan: $(COMPACT_STAMP)
	+$(COMPACT_MAKE) $(COMPACT_MAKE_FLAGS) check-floorplan \
	  SCAN_CHAINS_FILE=$(abspath $(COMPACT_BUILD)/flow/scan_chains_placed.txt)

compact-scan-shift: $(COMPACT_STAMP)
	+$(COMPACT_MAKE) $(COMPACT_MAKE_FLAGS) scan-shift \
	  SCAN_CHAIN_LIST=$(COMPACT_BUILD)/flow/scan_chains_placed.txt

# ----------------------------------------------------------------------------
# Pins against release 1.0
# ----------------------------------------------------------------------------
# Every signal pin keeps release 1.0's edge, index along the edge, port,
# direction and layer. Only the positions may differ.
COMPACT_PINS      := $(COMPACT_BUILD)/handoff/$(TOP)_pins.txt
COMPACT_PINS_BASE ?= handoff/$(TOP)_pins.txt

.PHONY: compact-pin-order

compact-pin-order: $(COMPACT_STAMP)
	+$(COMPACT_MAKE) $(COMPACT_MAKE_FLAGS) $(COMPACT_BUILD)/handoff/$(TOP)_pins.txt
	python3 scripts/pin_order_compare.py $(COMPACT_PINS_BASE) $(COMPACT_PINS)

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
.PHONY: compact-hold-buffers

compact-hold-buffers: $(COMPACT_STAMP)
	python3 scripts/hold_buffers.py $(COMPACT_BUILD)/flow/$(TOP)_routed.v --label "compact outline"

# ----------------------------------------------------------------------------
# Power over both spans, beside release 1.3
# ----------------------------------------------------------------------------
# The sign-off's power check over the sample phase and over the whole
# workload run, each with the breakdown by unit and cell class, for the
# derivative and, in the same run, for release 1.3's layout.
.PHONY: compact-power-spans compact-power-breakdown

compact-power-spans: $(COMPACT_STAMP) $(LP_STAMP)
	+$(LP_MAKE) route-def route-netlist
	+$(COMPACT_MAKE) route-def route-netlist
	$(call lp_power_spans,compact_base,$(LP_HOME)/design.json,$(LP_BUILD)/flow,$(LP_BUILD)/flow/results/1_2_yosys.v)
	$(call lp_power_spans,compact,$(COMPACT_HOME)/design.json,$(COMPACT_BUILD)/flow,$(COMPACT_BUILD)/flow/results/1_2_yosys.v)

compact-power-breakdown:
	+$(COMPACT_MAKE) power-breakdown \
	  POWER_SIGNOFF=$(or $(COMPACT_POWER_SIGNOFF),$(BUILD)/signoff/$(TOP)_compact)

# The standard cells' power of the derivative against release 1.3's, both
# from the release runs' power checks over the same sample-phase window
.PHONY: compact-power-compare

compact-power-compare:
	python3 scripts/power_compare.py $(BUILD)/signoff/$(TOP)_lp/report.json \
	  $(BUILD)/signoff/$(TOP)_compact/report.json --labels "release 1.3" "compact"
