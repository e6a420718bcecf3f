# ============================================================================
# checks.mk
# Clock targets and layout figures of kirtle_npa
# ============================================================================

CHECKS_DIR     ?= $(BUILD)/checks

# Layouts are read as DEF in the open tool, or as the router's own database
# in the tool that wrote it.
CHECK_LEFS     := $(wildcard $(ASAP7_DIR)/lef/asap7_tech_1x_*.lef) \
                  $(foreach vt,L R SL,$(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
                  $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)

.PHONY: clock-report layout-figures

# ============================================================================
# Clock report
# ============================================================================

CLOCK_DIR      := $(CHECKS_DIR)/clock
CLOCK_DEF      ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF     ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
CLOCK_DB       ?=
CLOCK_LIMITS   ?=
CLOCK_EXE       = $(if $(CLOCK_DB),$(PNR_EXE),$(VIEW_EXE))
CLOCK_RC       := $(ASAP7_DIR)/setRC.tcl

# The figures are taken at the slow corner. The fast corner is read only for
# a clock-path slew limit.
CLOCK_SLOW_LIBS = $(SYNTH_LIBS)
CLOCK_FAST_LIBS = $(subst _SS_nldm_,_FF_nldm_,$(CELL_LIBS)) $(MACRO_LIBS)
CLOCK_SLEW_SDC  = $(shell grep -l -E 'set_max_transition.*-clock_path' $(SDC_FUNC) $(SDC_SHIFT))

# $(1) mode, $(2) corner, $(3) constraints, $(4) Liberty files, $(5) 1 to
# report the figures, 0 for the slew alone. Every run goes ahead, and the
# last step fails on any run that failed.
define clock_run
	@CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC="$(3)" CLOCK_LIBS="$(strip $(4))" \
	CLOCK_FIGURES=$(5) CLOCK_DEF="$(CLOCK_DEF)" CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_DB="$(CLOCK_DB)" \
	CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_RC=$(CLOCK_RC) CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	  $(CLOCK_EXE) -no_init -threads $(TOOLS_THREADS) -exit scripts/clock_report.tcl \
	  > $(CLOCK_DIR)/$(1)_$(2).log 2>&1; echo $$? > $(CLOCK_DIR)/$(1)_$(2).status; \
	  sed -n '/^Clock report/,$$p; /^clock_report:/p' $(CLOCK_DIR)/$(1)_$(2).log | uniq
endef

clock-report:
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/*.status
	$(call clock_run,func,slow,$(SDC_FUNC),$(CLOCK_SLOW_LIBS),1)
	$(if $(CLOCK_SLEW_SDC),$(call clock_run,shift,slow,$(SDC_SHIFT),$(CLOCK_SLOW_LIBS),0))
	$(if $(CLOCK_SLEW_SDC),$(call clock_run,func,fast,$(SDC_FUNC),$(CLOCK_FAST_LIBS),0))
	$(if $(CLOCK_SLEW_SDC),$(call clock_run,shift,fast,$(SDC_SHIFT),$(CLOCK_FAST_LIBS),0))
	@if grep -qvx 0 $(CLOCK_DIR)/*.status; then echo "clock-report: FAIL"; exit 1; fi
	@echo "clock-report: PASS"

# ============================================================================
# Layout figures
# ============================================================================

# The SLVT share is counted from the layout's own cell list, so that both
# figures come from the same DEF.
LAYOUT_DIR     := $(CHECKS_DIR)/layout
LAYOUT_DEF     ?= $(FLOW_RESULTS)/6_final.def

layout-figures:
	@mkdir -p $(LAYOUT_DIR)
	@LAYOUT_DEF="$(LAYOUT_DEF)" LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT_CELLS=$(LAYOUT_DIR)/cells.txt \
	  $(VIEW_EXE) -no_init -threads $(TOOLS_THREADS) -exit scripts/layout_figures.tcl \
	  > $(LAYOUT_DIR)/layout_figures.log 2>&1; status=$$?; \
	  grep -E '^(layout_figures|  )' $(LAYOUT_DIR)/layout_figures.log; exit $$status
	$(MAKE) --no-print-directory vt-share VT_NETLIST=$(LAYOUT_DIR)/cells.txt

# ============================================================================
# Power breakdown
# ============================================================================

# The sign-off folder and the netlist must be of the same layout. The script
# fails where their instances, cells or net activities disagree.
POWER_DIR      := $(BUILD)/power
POWER_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)
POWER_NETLIST  ?= $(FLOW_ROUTED_NETLIST)

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/breakdown.txt $(POWER_DIR)/breakdown.csv
	@python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	  --csv $(POWER_DIR)/breakdown.csv > $(POWER_DIR)/breakdown.txt; status=$$?; \
	  cat $(POWER_DIR)/breakdown.txt; exit $$status

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree stage hangs both clock pins of a two-port macro on one leaf. The
# routed DEF is read, so that a pin moved by any later stage shows. The
# number of two-port macros is checked too, because a layout that has lost
# one would otherwise pass on the rest.
MACRO_CLOCK_DEF  ?= $(FLOW_ROUTED_DEF)
TWO_PORT_CLOCKS  ?= fakeregfile_64x64:rclk:wclk fakeregfile_128x64:rclk:wclk
TWO_PORT_MACROS  ?= 8

.PHONY: macro-clock-pins eco-macro-clock-pins

macro-clock-pins:
	@python3 scripts/macro_clock_pins.py $(MACRO_CLOCK_DEF) $(TWO_PORT_CLOCKS) \
	  --expect $(TWO_PORT_MACROS)

eco-macro-clock-pins:
	@$(MAKE) --no-print-directory macro-clock-pins MACRO_CLOCK_DEF=$(ECO_ROUTED_DEF)

# ============================================================================
# Cells added for hold
# ============================================================================

# Every cell that the layout adds for hold from the tree stage on, counted by
# its role on the net against the placed netlist. The macro inputs' hold
# slacks at the fast corner, from the routed DEF and its parasitics, give
# each repaired input's overshoot of the repair's margin. HOLD_CEILINGS may
# hold ceilings for the count (--max-total N --max-macro N).
HOLD_DIR        := $(CHECKS_DIR)/hold
HOLD_PLACED     ?= $(FLOW_SCAN_NETLIST)
HOLD_ROUTED     ?= $(FLOW_ROUTED_NETLIST)
HOLD_LAYOUT     ?= $(FLOW_RESULTS)/6_final
HOLD_CEILINGS   ?=
HOLD_LABEL      ?= $(TOP)
HOLD_CLOCKS     ?= aclk rclk0 rclkc rclk1
HOLD_FAST_LIBS   = $(subst _SS_nldm_,_FF_nldm_,$(CELL_LIBS)) $(MACRO_LIBS)

.PHONY: macro-hold hold-cells tree-leaves

macro-hold:
	@mkdir -p $(HOLD_DIR)
	@HOLD_DEF=$(HOLD_LAYOUT).def HOLD_SPEF=$(HOLD_LAYOUT).spef HOLD_LEFS="$(CHECK_LEFS)" \
	HOLD_LIBS="$(strip $(HOLD_FAST_LIBS))" HOLD_SDC="$(SDC_FUNC)" \
	  $(VIEW_EXE) -no_init -threads $(TOOLS_THREADS) -exit scripts/macro_hold.tcl \
	  > $(HOLD_DIR)/macro_hold.log 2>&1; status=$$?; \
	  grep '^macro_hold:' $(HOLD_DIR)/macro_hold.log; test $$status = 0

hold-cells: macro-hold
	python3 scripts/hold_cells.py count $(HOLD_PLACED) $(HOLD_ROUTED) --lib $(SYNTH_LIBS) \
	  --pin-slacks $(HOLD_DIR)/macro_hold.log --margin $(HOLD_MARGIN) --label "$(HOLD_LABEL)" \
	  --clock-ports $(HOLD_CLOCKS) --json $(HOLD_DIR)/hold_cells.json $(HOLD_CEILINGS)

tree-leaves:
	python3 scripts/tree_leaves.py $(HOLD_ROUTED) --lib $(SYNTH_LIBS) --label "$(HOLD_LABEL)"
