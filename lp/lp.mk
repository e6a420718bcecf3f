# ============================================================================
# lp.mk
# The low-power build of kirtle_npa (release 1.3): sources, layout, checks
# and sign-off
# ============================================================================

LP_HOME        := lp
LP_BUILD       ?= $(BUILD)/lp
LP_SRC         := $(LP_BUILD)/src
LP_PATCHES     := $(sort $(wildcard $(LP_HOME)/*.patch))
LP_STAMP       := $(LP_SRC)/.applied
LP_SIGNOFF     := signoff/$(TOP)_lp.toml

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A copy of ECO 1's patched sources, with the build's patches in name order.
# rtl/ and eco/ stay those of releases 1.0 and 1.1.
.PHONY: lp-src

lp-src: $(LP_STAMP)

$(LP_STAMP): $(ECO_STAMP) $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	@if find $(LP_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "lp-src: a patch left rejects"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Inner make
# ----------------------------------------------------------------------------
# Each lp-NAME target runs the project's own NAME target with every input
# pointed at the build. Every folder follows BUILD, so the release's folders
# and stamps are never touched. The constraints are the release's. The
# settings file includes the release's and both go into the stage stamps.
# LP_FLOW_SETTINGS holds the build's own stage settings (clock tree, scan,
# repair), which the stage stamps take in with the rest.
LP_FLOW_SETTINGS ?= PNR_CTS_OPTIONS="$(LP_PNR_CTS_OPTIONS)" \
                    CTS_LAYOUT_SETTINGS=SCAN_RESTITCH_TCL=$(abspath flow/scan_restitch.tcl) \
                    CTS_LAYOUT_SCRIPTS=flow/scan_restitch.tcl \
                    FINAL_LAYOUT_SETTINGS="$(LP_RECOVERY_SETTINGS)" \
                    FINAL_LAYOUT_SCRIPTS=flow/power_recovery.tcl

# Power recovery after routing: cells with 40 ps of setup slack go one
# threshold voltage slower, and swaps are taken back on every path below
# 12 ps by the flow's timing, which read 7 ps below the sign-off's in
# release 1.0 and so leaves room for its +10 ps floor. Hold must stay at
# 5 ps or above, or no worse.
LP_RECOVERY_SETTINGS = POWER_RECOVERY_TCL=$(abspath flow/power_recovery.tcl) \
                       POWER_RECOVERY_HEADROOM=40 POWER_RECOVERY_FLOOR=12 \
                       POWER_RECOVERY_HOLD_FLOOR=5

LP_MAKE = $(MAKE) --no-print-directory \
          BUILD=$(LP_BUILD) \
          RTL_LIST=$(LP_SRC)/rtl/$(TOP).f \
          FLOW_CONFIG=$(LP_HOME)/config.mk \
          FLOW_CONFIG_FILES="flow/config.mk $(LP_HOME)/config.mk" \
          SIGNOFF_CONFIG=$(LP_SIGNOFF) \
          HANDOFF_DESIGN=$(LP_HOME)/design.json \
          HANDOFF_COMMIT_DIR=handoff/lp \
          $(LP_FLOW_SETTINGS)

LP_TARGETS := synth synth-units place-def place-netlist picture check-place \
              cts grt route final gds route-def route-netlist route-picture \
              clock-report layout-figures four-state scan-shift-routed \
              handoff check-handoff equiv equiv-scan signoff-function \
              signoff-early signoff-full placed-paths \
              macro-clock-pins case-runs tx-framing load-monitor

.PHONY: $(addprefix lp-,$(LP_TARGETS))

# Options for the inner make alone, such as -o for a damaged copy of a file
# that is to be checked as it stands
LP_MAKE_FLAGS ?=

$(addprefix lp-,$(LP_TARGETS)): lp-%: $(LP_STAMP)
	+$(LP_MAKE) $(LP_MAKE_FLAGS) $*

# The placed layout holds the chains of the first stitching, whose file the
# restitching after the tree keeps as scan_chains_placed.txt. The routed
# netlist's scan shift reads the restitched chains.
.PHONY: lp-check-floorplan lp-scan-shift

lp-check-floorplan: $(LP_STAMP)
	+$(LP_MAKE) $(LP_MAKE_FLAGS) check-floorplan \
	  SCAN_CHAINS_FILE=$(abspath $(LP_BUILD)/flow/scan_chains_placed.txt)

lp-scan-shift: $(LP_STAMP)
	+$(LP_MAKE) $(LP_MAKE_FLAGS) scan-shift \
	  SCAN_CHAIN_LIST=$(LP_BUILD)/flow/scan_chains_placed.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The build keeps release 1.0's abstract and pin order, which stay in
# handoff/ and are compared there. Only its own views are committed.
LP_HANDOFF_DIR    := $(LP_BUILD)/handoff
LP_HANDOFF_COMMIT := handoff/lp

.PHONY: lp-handoff-commit

lp-handoff-commit: lp-handoff
	@mkdir -p $(LP_HANDOFF_COMMIT)
	cp $(addprefix $(LP_HANDOFF_DIR)/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) $(LP_HANDOFF_COMMIT)/

# ----------------------------------------------------------------------------
# Power and hold buffers
# ----------------------------------------------------------------------------
# The breakdown of the build's sign-off power, and the hold buffers of its
# routed netlist by the paths that they sit on.
.PHONY: lp-power-breakdown lp-hold-buffers

lp-power-breakdown:
	+$(LP_MAKE) power-breakdown POWER_SIGNOFF=$(or $(LP_POWER_SIGNOFF),$(BUILD)/signoff/$(TOP)_lp)

lp-hold-buffers: $(LP_STAMP)
	python3 scripts/hold_buffers.py $(LP_BUILD)/flow/$(TOP)_routed.v --label "low-power build"

# ----------------------------------------------------------------------------
# Power over both spans
# ----------------------------------------------------------------------------
# The sign-off's power check over the sample phase (the build's [power]
# window) and over the whole workload run (ECO 1's configuration, which has
# no window), each with the breakdown by unit and cell class. lp-power-base
# measures release 1.1's layout, lp-power-spans the build's.
LP_POWER_DIR := $(BUILD)/power

define lp_power_spans
	signoff run $(LP_SIGNOFF) --only power -D design=$(2) -D layout=$(3) -D synth=$(4) \
	  --out $(BUILD)/signoff/$(1)_window -j 4
	signoff run $(ECO_CONFIG) --only power -D layout=$(3) --out $(BUILD)/signoff/$(1)_run -j 4
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/$(1)_window \
	  POWER_NETLIST=$(3)/$(TOP)_routed.v POWER_DIR=$(LP_POWER_DIR)/$(1)_window
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(BUILD)/signoff/$(1)_run \
	  POWER_NETLIST=$(3)/$(TOP)_routed.v POWER_DIR=$(LP_POWER_DIR)/$(1)_run
endef

.PHONY: lp-power-base lp-power-spans

lp-power-base: $(ECO_STAMP)
	+$(ECO_MAKE) route-def route-netlist
	$(call lp_power_spans,lp_base,eco/design.json,$(ECO_FLOW),$(ECO_SYNTH))

lp-power-spans: $(LP_STAMP)
	+$(LP_MAKE) route-def route-netlist
	$(call lp_power_spans,lp,$(LP_HOME)/design.json,$(LP_BUILD)/flow,$(LP_BUILD)/flow/results/1_2_yosys.v)
