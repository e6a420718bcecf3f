# ============================================================================
# handoff.mk
# Hand-off views of the routed kirtle_npa
# ============================================================================

HANDOFF_DIR            ?= $(BUILD)/handoff
HANDOFF_WORK           ?= $(HANDOFF_DIR)/work

# ----------------------------------------------------------------------------
# Routed results
# ----------------------------------------------------------------------------
HANDOFF_SOURCE_ODB     ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SOURCE_DEF     ?= $(FLOW_ROUTED_DEF)
HANDOFF_SOURCE_GDS     ?= $(FLOW_GDS)
HANDOFF_SOURCE_NETLIST ?= $(FLOW_ROUTED_NETLIST)
HANDOFF_SOURCE_SPEF    ?= $(FLOW_RESULTS)/6_final.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
HANDOFF_CORNERS        := slow typical fast
HANDOFF_CORNER_slow    := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast    := FF

# The kit holds a second FF file of the RVT simple cells (dated 250407), so
# the dates are matched to keep one release of each group at every corner.
# The macros have a typical view only, which the SDC derates.
corner_libs = $(foreach vt,$(ASAP7_VT),$(foreach group,$(CELL_GROUPS), \
                $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*))) \
              $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_GDS            := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF            := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBERTY        := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_NETLIST        := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SPEF           := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_SDC            := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_PINS           := $(HANDOFF_DIR)/$(TOP)_pins.txt

HANDOFF_MODEL_SDC      := $(HANDOFF_WORK)/$(TOP)_func_model.sdc
HANDOFF_PNR            = $(PNR_PATH) -threads $(TOOLS_THREADS) -no_init -no_splash -exit

.PHONY: handoff check-handoff

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) \
         $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_PINS)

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

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------
$(HANDOFF_LEF): $(HANDOFF_SOURCE_ODB) flow/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	ABSTRACT_ODB=$(abspath $<) ABSTRACT_LEF=$(abspath $@) \
	  $(HANDOFF_PNR) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_PINS): $(HANDOFF_SOURCE_DEF) flow/pin_order.tcl
	@mkdir -p $(@D)
	tclsh flow/pin_order.tcl $< > $@ || { rm -f $@; exit 1; }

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
	  $(HANDOFF_PNR) flow/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The views are judged as they stand in HANDOFF_DIR, which need not be the
# folder that this include builds. OpenSTA ends with 0 after a script error,
# so only the script's closing pass line passes.
CHECK_HANDOFF_LOG      = $(HANDOFF_DIR)/check_handoff.log

check-handoff:
	@mkdir -p $(HANDOFF_DIR)
	TOP=$(TOP) CHECK_HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DEF=$(HANDOFF_SOURCE_DEF) \
	CHECK_RTL=$(filter %/$(TOP).sv,$(RTL_FILES)) CHECK_DESIGN=design.json \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	  timeout 600 sta -no_init -no_splash -exit flow/check_handoff.tcl > $(CHECK_HANDOFF_LOG) 2>&1; \
	  status=$$?; cat $(CHECK_HANDOFF_LOG); \
	  test $$status = 0 && grep -q '^check-handoff: views in .* pass$$' $(CHECK_HANDOFF_LOG)
