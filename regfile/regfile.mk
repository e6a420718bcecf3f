# ============================================================================
# regfile.mk
# The register-file derivative of kirtle_npa (release 1.5)
# ============================================================================

REGFILE_HOME    := regfile
REGFILE_BUILD   ?= $(BUILD)/regfile
REGFILE_SRC     := $(REGFILE_BUILD)/src
REGFILE_PATCHES := $(sort $(wildcard $(REGFILE_HOME)/*.patch))
REGFILE_STAMP   := $(REGFILE_SRC)/.applied
REGFILE_SIGNOFF := signoff/$(TOP)_regfile.toml
REGFILE_SDC_DIR := $(REGFILE_HOME)/constraints

# Every store of the derivative is one 128x64 two-port register file
REGFILE_MACROS  := fakeregfile_128x64

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A copy of release 1.3's patched sources (ECO 1's patches, then the
# low-power patch), with the derivative's wrapper patch.
.PHONY: regfile-src

regfile-src: $(REGFILE_STAMP)

$(REGFILE_STAMP): $(LP_STAMP) $(REGFILE_PATCHES)
	rm -rf $(REGFILE_SRC) && mkdir -p $(REGFILE_SRC)
	cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(REGFILE_SRC)/
	for patch in $(REGFILE_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(REGFILE_SRC) < $$patch || exit 1; \
	done
	@if find $(REGFILE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "regfile-src: a patch left rejects"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Inner make
# ----------------------------------------------------------------------------
# Each regfile-NAME target runs the project's own NAME target with every
# input pointed at the derivative. It takes release 1.3's flow steps and
# recovery settings and release 1.4's trees: lane trees first on their own
# options, capture flops in their pins' rows behind four matched BUFx2, and
# the covariance macros' leaves one level up the ACLK tree. The coefficient
# macro keeps its leaf, with both of its clock pins on it. The constraints
# are release 1.3's but for the typical-view derate, which names the new
# macro.
REGFILE_MACRO_UP   ?= u_cov_accum.*
REGFILE_LANE_DELAY ?= BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

REGFILE_TREE_SETTINGS = PRE_CTS_TCL=$(abspath $(COMPACT_HOME)/pre_tree.tcl) \
                        FLOW_CTS_TCL=$(abspath flow/cts.tcl) \
                        MACRO_CLOCK_PINS=18 \
                        REPAIR_TIMING_OPTIONS=$(subst $(space),$(comma),$(REGFILE_REPAIR_OPTIONS)) \
                        LANE_CLOCK_BUFFERS=$(subst $(space),$(comma),$(CLOCK_BUFFERS)) \
                        LANE_CTS_OPTIONS=$(subst $(space),$(comma),$(COMPACT_LANE_CTS_OPTIONS)) \
                        SCAN_RESTITCH_TCL=$(abspath $(COMPACT_HOME)/post_tree.tcl) \
                        RESTITCH_TCL=$(abspath flow/scan_restitch.tcl) \
                        MACRO_LEAVES_UP=$(REGFILE_MACRO_UP) \
                        LANE_DELAY_CELLS=$(subst $(space),$(comma),$(strip $(REGFILE_LANE_DELAY)))

REGFILE_FLOW_SETTINGS ?= PNR_CTS_OPTIONS="$(REGFILE_PNR_CTS_OPTIONS)" \
                         CTS_LAYOUT_SETTINGS="$(REGFILE_TREE_SETTINGS)" \
                         CTS_LAYOUT_SCRIPTS="$(COMPACT_HOME)/pre_tree.tcl $(COMPACT_HOME)/post_tree.tcl \
                           $(COMPACT_HOME)/macro_leaves.tcl \
                           $(COMPACT_HOME)/lane_trees.tcl flow/scan_restitch.tcl" \
                         FINAL_LAYOUT_SETTINGS="$(LP_RECOVERY_SETTINGS)" \
                         FINAL_LAYOUT_SCRIPTS=flow/power_recovery.tcl

REGFILE_MAKE = $(MAKE) --no-print-directory \
               BUILD=$(REGFILE_BUILD) \
               RTL_LIST=$(REGFILE_SRC)/rtl/$(TOP).f \
               MACRO_NAMES=$(REGFILE_MACROS) \
               TWO_PORT_MACROS=9 \
               SDC_FUNC=$(REGFILE_SDC_DIR)/$(TOP)_func.sdc \
               SDC_SHIFT=$(REGFILE_SDC_DIR)/$(TOP)_shift.sdc \
               FLOW_SDC=$(REGFILE_SDC_DIR)/$(TOP)_func.sdc \
               FLOW_SHIFT_SDC=$(REGFILE_SDC_DIR)/$(TOP)_shift.sdc \
               FLOW_CONFIG=$(REGFILE_HOME)/config.mk \
               FLOW_CONFIG_FILES="flow/config.mk $(REGFILE_HOME)/config.mk" \
               SIGNOFF_CONFIG=$(REGFILE_SIGNOFF) \
               HANDOFF_CONSTRAINTS=$(REGFILE_SDC_DIR) \
               HANDOFF_DESIGN=$(REGFILE_HOME)/design.json \
               HANDOFF_COMMIT_DIR=handoff/regfile \
               CLOCK_LIMITS="all_lanes_skew=30" \
               $(REGFILE_FLOW_SETTINGS)

REGFILE_TARGETS := synth synth-units place-def place-netlist picture check-place \
                   floorplan place-gp place cts grt route final gds route-def route-netlist \
                   route-picture clock-report layout-figures four-state scan-shift-routed \
                   handoff check-handoff equiv equiv-scan signoff-function \
                   signoff-early signoff-full placed-paths congestion-picture \
                   macro-clock-pins case-runs tx-framing load-monitor access-monitor

.PHONY: $(addprefix regfile-,$(REGFILE_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
REGFILE_MAKE_FLAGS ?=

$(addprefix regfile-,$(REGFILE_TARGETS)): regfile-%: $(REGFILE_STAMP)
	+$(REGFILE_MAKE) $(REGFILE_MAKE_FLAGS) $*

# The placed layout holds the chains of the first stitching, whose file the
# restitching after the tree keeps as scan_chains_placed.txt. Before the
# tree (as in CI) the chain file is still the first stitching's.
.PHONY: regfile-check-floorplan regfile-scan-shift

REGFILE_PLACED_CHAINS = $(or $(wildcard $(REGFILE_BUILD)/flow/scan_chains_placed.txt), \
                             $(REGFILE_BUILD)/flow/scan_chains.txt)

regfile-check-floorplan: $(REGFILE_STAMP)
	+$(REGFILE_MAKE) $(REGFILE_MAKE_FLAGS) check-floorplan \
	  SCAN_CHAINS_FILE=$(abspath $(strip $(REGFILE_PLACED_CHAINS)))

regfile-scan-shift: $(REGFILE_STAMP)
	+$(REGFILE_MAKE) $(REGFILE_MAKE_FLAGS) scan-shift \
	  SCAN_CHAIN_LIST=$(REGFILE_BUILD)/flow/scan_chains_placed.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The derivative keeps release 1.0's abstract and pin file, which stay in
# handoff/ and are compared there. Only its own views are committed.
REGFILE_HANDOFF_DIR    := $(REGFILE_BUILD)/handoff
REGFILE_HANDOFF_COMMIT := handoff/regfile

.PHONY: regfile-handoff-commit

regfile-handoff-commit: regfile-handoff
	@mkdir -p $(REGFILE_HANDOFF_COMMIT)
	cp $(addprefix $(REGFILE_HANDOFF_DIR)/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) $(REGFILE_HANDOFF_COMMIT)/

# ----------------------------------------------------------------------------
# Pins against release 1.0
# ----------------------------------------------------------------------------
# Every signal pin keeps release 1.0's edge, index along the edge, port,
# direction, layer and position, on the placed layout.
REGFILE_PLACED_PINS := $(REGFILE_BUILD)/checks/placed_pins.txt
REGFILE_PINS_BASE   ?= handoff/$(TOP)_pins.txt

.PHONY: regfile-pin-positions

# The placed DEF comes from make regfile-place-def, run before.
$(REGFILE_PLACED_PINS): $(REGFILE_BUILD)/flow/$(TOP)_placed.def flow/pin_order.tcl
	@mkdir -p $(@D)
	tclsh flow/pin_order.tcl $< $@ || { rm -f $@; exit 1; }

regfile-pin-positions: $(REGFILE_PLACED_PINS)
	python3 scripts/pin_order_compare.py --positions $(REGFILE_PINS_BASE) $(REGFILE_PLACED_PINS)

# ----------------------------------------------------------------------------
# Hold buffers, power
# ----------------------------------------------------------------------------
.PHONY: regfile-hold-buffers regfile-power-breakdown regfile-power-compare regfile-power-spans

regfile-hold-buffers: $(REGFILE_STAMP)
	python3 scripts/hold_buffers.py $(REGFILE_BUILD)/flow/$(TOP)_routed.v --label "register-file derivative"

regfile-power-breakdown:
	+$(REGFILE_MAKE) power-breakdown \
	  POWER_SIGNOFF=$(or $(REGFILE_POWER_SIGNOFF),$(BUILD)/signoff/$(TOP)_regfile)

# The standard cells' power of the derivative against release 1.3's, both
# from the release runs' power checks over the same sample-phase window
regfile-power-compare:
	python3 scripts/power_compare.py $(BUILD)/signoff/$(TOP)_lp/report.json \
	  $(BUILD)/signoff/$(TOP)_regfile/report.json --labels "release 1.3" "register-file derivative"

# The sign-off's power check over the sample phase (the derivative's own
# configuration) and over the whole workload run (a configuration with no
# window), each with the breakdown by unit and cell class, for the
# derivative and for release 1.3's layout.
REGFILE_RUN_SIGNOFF := signoff/$(TOP)_regfile_run.toml

regfile-power-spans: $(REGFILE_STAMP) $(LP_STAMP)
	+$(LP_MAKE) route-def route-netlist
	+$(REGFILE_MAKE) route-def route-netlist
	$(call lp_power_spans,regfile_base,$(LP_HOME)/design.json,$(LP_BUILD)/flow,$(LP_BUILD)/flow/results/1_2_yosys.v)
	signoff run $(REGFILE_SIGNOFF) --only power --out $(BUILD)/signoff/regfile_window -j 4
	signoff run $(REGFILE_RUN_SIGNOFF) --only power --out $(BUILD)/signoff/regfile_run -j 4
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/regfile_window \
	  POWER_NETLIST=$(REGFILE_BUILD)/flow/$(TOP)_routed.v POWER_DIR=$(LP_POWER_DIR)/regfile_window
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/regfile_run \
	  POWER_NETLIST=$(REGFILE_BUILD)/flow/$(TOP)_routed.v POWER_DIR=$(LP_POWER_DIR)/regfile_run

# ----------------------------------------------------------------------------
# Equivalence with release 1.3
# ----------------------------------------------------------------------------
# The derivative's RTL against release 1.3's, with both wrappers as black
# boxes on both sides, so everything outside them is proved unchanged
.PHONY: regfile-equiv-rtl

regfile-equiv-rtl: $(REGFILE_STAMP) $(LP_STAMP)
	+$(REGFILE_MAKE) $(REGFILE_MAKE_FLAGS) equiv-rtl EQUIV_RTL_GOLDEN_LIST=$(LP_SRC)/rtl/$(TOP).f
