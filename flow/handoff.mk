# ============================================================================
# handoff.mk
# Hand-off views of the routed kirtle_npa
# ============================================================================

HANDOFF_DIR            ?= $(BUILD)/handoff
HANDOFF_WORK           ?= $(HANDOFF_DIR)/work
HANDOFF_COMMIT_DIR     ?= handoff

# Folder of the mode constraints that the views are written from, and the
# design file that names the clock ports
HANDOFF_CONSTRAINTS    ?= constraints
HANDOFF_DESIGN         ?= design.json

# ----------------------------------------------------------------------------
# Routed results
# ----------------------------------------------------------------------------
HANDOFF_SOURCE_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SOURCE_DEF     ?= $(FLOW_ROUTED_DEF)
HANDOFF_SOURCE_GDS     ?= $(FLOW_GDS)
HANDOFF_SOURCE_NETLIST ?= $(FLOW_ROUTED_NETLIST)
HANDOFF_SOURCE_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_SOURCE_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
HANDOFF_CORNERS        := slow typical fast
HANDOFF_CORNER_slow    := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast    := FF
HANDOFF_TITLE_slow     := Timing model, SS 0.63 V 100 C
HANDOFF_TITLE_typical  := Timing model, TT 0.70 V 25 C
HANDOFF_TITLE_fast     := Timing model, FF 0.77 V 0 C
HANDOFF_NOTE_slow      := The SRAM macros have a typical view only, with a 10% derate, so this \
                          model is an estimate at SS.
HANDOFF_NOTE_typical   := The SRAM macros are timed by their typical view, with a 10% derate.
HANDOFF_NOTE_fast      := The SRAM macros have a typical view only, with a 10% derate, so this \
                          model is an estimate at FF.

# The kit holds a second FF file of the RVT simple cells (dated 250407), so
# the dates are matched to keep one release of each group at every corner.
# The macros have a typical view only, which the SDC derates.
corner_libs = $(foreach vt,$(ASAP7_VT),$(foreach group,$(CELL_GROUPS), \
                $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*))) \
              $(MACRO_LIBS)

# The mode constraints are resolved at the typical corner, so that their
# port budgets count from the register nearest the mean aclk arrival at TT.
# The view check holds every port slack within 2 ps of the project's SDC at
# SS and FF.
HANDOFF_SDC_CORNER     := TT

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_GDS            := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF            := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBERTY        := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_NETLIST        := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SPEF           := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_SDC            := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_CONTEXT        := $(HANDOFF_DIR)/$(TOP)_context.sdc
HANDOFF_PINS           := $(HANDOFF_DIR)/$(TOP)_pins.txt
HANDOFF_SCAN           := $(HANDOFF_DIR)/$(TOP)_scan.txt

# Views kept in the repository. The layout, netlist and parasitics stay in
# the build folder.
HANDOFF_COMMITTED      := $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_PINS) $(HANDOFF_SCAN) \
                          $(HANDOFF_SDC) $(HANDOFF_CONTEXT)

HANDOFF_MODEL_SDC      := $(HANDOFF_WORK)/$(TOP)_func_model.sdc
HANDOFF_PNR            = $(PNR_PATH) -threads $(TOOLS_THREADS) -no_init -no_splash -exit

.PHONY: handoff handoff-commit check-handoff boundary-timing

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
         $(HANDOFF_SDC) $(HANDOFF_CONTEXT) $(HANDOFF_PINS) $(HANDOFF_SCAN)

handoff-commit: $(HANDOFF_COMMITTED)
	@mkdir -p $(HANDOFF_COMMIT_DIR)
	cp $^ $(HANDOFF_COMMIT_DIR)/

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(HANDOFF_GDS): $(HANDOFF_SOURCE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_SOURCE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF_SOURCE_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
HANDOFF_TITLE_func     := Functional mode constraints of the routed block
HANDOFF_TITLE_shift    := Scan shift mode constraints of the routed block

$(HANDOFF_SDC): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_CONSTRAINTS)/$(TOP)_%.sdc $(HANDOFF_SOURCE_ODB) \
                                             $(HANDOFF_SOURCE_SPEF) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_SDC_LIBS="$(strip $(call corner_libs,$(HANDOFF_SDC_CORNER)))" \
	HANDOFF_SDC_ODB=$(abspath $(HANDOFF_SOURCE_ODB)) \
	HANDOFF_SDC_SPEF=$(abspath $(HANDOFF_SOURCE_SPEF)) \
	HANDOFF_SDC_SOURCE=$(abspath $<) \
	HANDOFF_SDC_FILE=$(abspath $@) \
	HANDOFF_SDC_TITLE="$(HANDOFF_TITLE_$*)" \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/handoff_sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/handoff_sdc_$*.log; exit 1; }

$(HANDOFF_CONTEXT): $(HANDOFF_DIR)/$(TOP)_func.sdc flow/context_sdc.tcl
	tclsh flow/context_sdc.tcl $< $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Abstract, pin order and scan chains
# ----------------------------------------------------------------------------
$(HANDOFF_LEF): $(HANDOFF_SOURCE_ODB) flow/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	ABSTRACT_ODB=$(abspath $<) ABSTRACT_LEF=$(abspath $@) \
	  $(HANDOFF_PNR) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_PINS): $(HANDOFF_SOURCE_DEF) flow/pin_order.tcl
	@mkdir -p $(@D)
	tclsh flow/pin_order.tcl $< $@ || { rm -f $@; exit 1; }

$(HANDOFF_SCAN): $(HANDOFF_SOURCE_CHAINS) $(HANDOFF_SOURCE_NETLIST) flow/scan_description.tcl
	@mkdir -p $(@D)
	tclsh flow/scan_description.tcl $(HANDOFF_SOURCE_CHAINS) $(HANDOFF_SOURCE_NETLIST) $@ \
	  || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The model takes the input drive from whatever set_driving_cell names, and
# that cell is from one library whatever the corner. Every model is written
# from a copy of the SDC without those lines.
$(HANDOFF_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each corner has a session of its own. With several corners loaded, the
# model takes the slow clock-to-output at every corner.
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_SOURCE_ODB) $(HANDOFF_SOURCE_SPEF) \
                                                 $(HANDOFF_MODEL_SDC) flow/timing_model.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	MODEL_LIBS="$(strip $(call corner_libs,$(HANDOFF_CORNER_$*)))" \
	MODEL_ODB=$(abspath $(HANDOFF_SOURCE_ODB)) \
	MODEL_SPEF=$(abspath $(HANDOFF_SOURCE_SPEF)) \
	MODEL_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	MODEL_LIBRARY=$(TOP)_$* \
	MODEL_LIBERTY=$(abspath $@) \
	MODEL_TITLE="$(HANDOFF_TITLE_$*)" \
	MODEL_NOTE="$(HANDOFF_NOTE_$*)" \
	  $(HANDOFF_PNR) flow/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Boundary timing
# ----------------------------------------------------------------------------
# The block's views are timed in a small top at SS and FF, once as the
# Liberty model with the context constraints and once as the routed netlist
# with its parasitics and the hand-off mode constraints. Like the view check,
# it judges the views as they stand in HANDOFF_DIR and builds nothing.
BOUNDARY_DIR           = $(HANDOFF_DIR)/boundary
BOUNDARY_CORNERS       := SS FF
BOUNDARY_MODEL_SS      := slow
BOUNDARY_MODEL_FF      := fast
BOUNDARY_LOG           = $(BOUNDARY_DIR)/boundary.log
# The top's clock period and setup uncertainty are the block's, and the
# tolerance scales with the period (9 ps at 909 ps, derived in the
# integration notes).
BOUNDARY_PERIOD        ?= 909.0
BOUNDARY_UNCERTAINTY   ?= 27.3
BOUNDARY_TOLERANCE     ?= 9.0
BOUNDARY_RUNS          = $(foreach corner,$(BOUNDARY_CORNERS), \
                           $(BOUNDARY_DIR)/model_$(corner).tsv $(BOUNDARY_DIR)/netlist_$(corner).tsv)

# Two runs at a time, each a view at one corner
boundary-timing:
	@rm -rf $(BOUNDARY_DIR) && mkdir -p $(BOUNDARY_DIR)
	-@$(MAKE) --no-print-directory -k -j2 $(BOUNDARY_RUNS)
	@BOUNDARY_TOLERANCE=$(BOUNDARY_TOLERANCE) \
	  tclsh scripts/boundary_report.tcl $(BOUNDARY_DIR) $(BOUNDARY_CORNERS) > $(BOUNDARY_LOG) 2>&1; \
	  status=$$?; cat $(BOUNDARY_LOG); exit $$status

$(BOUNDARY_DIR)/%.tsv:
	@echo "boundary timing: $*"
	@BOUNDARY_VIEW=$(word 1,$(subst _, ,$*)) BOUNDARY_CORNER=$(word 2,$(subst _, ,$*)) \
	BOUNDARY_WORK=$(BOUNDARY_DIR) \
	BOUNDARY_PERIOD=$(BOUNDARY_PERIOD) BOUNDARY_UNCERTAINTY=$(BOUNDARY_UNCERTAINTY) \
	BOUNDARY_LIBS="$(strip $(call corner_libs,$(word 2,$(subst _, ,$*))))" \
	BOUNDARY_MODEL=$(HANDOFF_DIR)/$(TOP)_$(BOUNDARY_MODEL_$(word 2,$(subst _, ,$*))).lib \
	BOUNDARY_CONTEXT_SDC=$(HANDOFF_CONTEXT) \
	BOUNDARY_NETLIST=$(HANDOFF_NETLIST) \
	BOUNDARY_SPEF=$(HANDOFF_SPEF) \
	BOUNDARY_MODE_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	  timeout 900 sta -no_init -no_splash -exit scripts/boundary_timing.tcl > $(@:.tsv=.log) 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The views are judged as they stand in HANDOFF_DIR, which need not be the
# folder that this include builds. The hand-off SDCs are timed against the
# project's own on the hand-off netlist, endpoint by endpoint, in func at SS
# and FF and in shift at SS. OpenSTA ends with 0 after a script error, so
# only the script's closing pass line passes.
CHECK_HANDOFF_LOG      = $(HANDOFF_DIR)/check_handoff.log
CHECK_SDC_DIR          = $(HANDOFF_DIR)/sdc_check
CHECK_SDC_RUNS         := func_SS func_FF shift_SS
CHECK_SDC_SLACKS       = $(foreach run,$(CHECK_SDC_RUNS), \
                           $(CHECK_SDC_DIR)/$(run)_source.tsv $(CHECK_SDC_DIR)/$(run)_handoff.tsv)

check_sdc_word = $(word $(1),$(subst _, ,$*))
check_sdc_file = $(if $(filter source,$(call check_sdc_word,3)),$(HANDOFF_CONSTRAINTS),$(HANDOFF_DIR))/$(TOP)_$(call check_sdc_word,1).sdc

$(CHECK_SDC_DIR)/%.tsv:
	@echo "endpoint slacks: $*"
	@TOP=$(TOP) CHECK_SDC_LIBS="$(strip $(call corner_libs,$(call check_sdc_word,2)))" \
	CHECK_SDC_NETLIST=$(HANDOFF_NETLIST) CHECK_SDC_SPEF=$(HANDOFF_SPEF) \
	CHECK_SDC_FILE=$(check_sdc_file) CHECK_SDC_KIND=$(call check_sdc_word,3) CHECK_SDC_SLACKS=$@ \
	  timeout 900 sta -no_init -no_splash -exit flow/check_handoff_sdc.tcl > $(@:.tsv=.log) 2>&1

check-handoff:
	@rm -rf $(CHECK_SDC_DIR) && mkdir -p $(CHECK_SDC_DIR)
	-@$(MAKE) --no-print-directory -k -j2 $(CHECK_SDC_SLACKS)
	@TOP=$(TOP) CHECK_HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DEF=$(HANDOFF_SOURCE_DEF) \
	CHECK_RTL=$(filter %/$(TOP).sv,$(RTL_FILES)) CHECK_DESIGN=$(HANDOFF_DESIGN) \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_SDC_DIR=$(CHECK_SDC_DIR) CHECK_SDC_RUNS="$(CHECK_SDC_RUNS)" \
	  timeout 600 sta -no_init -no_splash -exit flow/check_handoff.tcl > $(CHECK_HANDOFF_LOG) 2>&1; \
	  status=$$?; cat $(CHECK_HANDOFF_LOG); \
	  test $$status = 0 && grep -q '^check-handoff: views in .* pass$$' $(CHECK_HANDOFF_LOG); \
	  views=$$?; $(MAKE) --no-print-directory boundary-timing HANDOFF_DIR=$(HANDOFF_DIR); \
	  boundary=$$?; test $$views = 0 -a $$boundary = 0
