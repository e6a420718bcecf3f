# ============================================================================
# flow.mk
# Floorplan and placement stages of kirtle_npa
# ============================================================================

TOP          ?= kirtle_npa
BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow

FLOW_DIR     ?= $(BUILD)/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/$(TOP).v)
FLOW_SDC     ?= constraints/$(TOP)_func.sdc
FLOW_CONFIG  ?= flow/config.mk

# A layout's settings file may include the project's and change some of its
# settings. Both are then read, in that order, into the stage stamps.
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)

# The placer and router come from PNR_EXE, set with the synthesis tools.
# Pictures and checks read DEF in the open tool, which also stands in for
# the flow itself where PNR_EXE is not set.
PNR_EXE      ?= openroad
VIEW_EXE     ?= $(or $(OPENROAD_GUI),openroad)

FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_OBJECTS := $(FLOW_DIR)/objects
FLOW_STAMPS  := $(FLOW_DIR)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(abspath $(FLOW_DIR)) \
       RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
       LOG_DIR=$(abspath $(FLOW_LOGS)) \
       REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
       OBJECTS_DIR=$(abspath $(FLOW_OBJECTS)) \
       FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
       FLOW_SDC=$(abspath $(FLOW_SDC)) \
       $(if $(ASAP7_VT),ASAP7_USE_VT="$(ASAP7_VT)")

PNR_PATH  = $(or $(shell command -v $(PNR_EXE)),$(error $(PNR_EXE) is not installed))
VIEW_PATH = $(or $(shell command -v $(VIEW_EXE)),$(error $(VIEW_EXE) is not installed))
ORFS_PNR  = $(ORFS) OPENROAD_EXE=$(PNR_PATH)
ORFS_VIEW = $(ORFS) OPENROAD_EXE=$(VIEW_PATH)

FLOW_PLACED_DEF   := $(FLOW_DIR)/$(TOP)_placed.def
FLOW_SCAN_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v
FLOW_PICTURE      := $(FLOW_DIR)/$(TOP)_placed.png

.PHONY: floorplan place place-gp place-def place-netlist picture
.PHONY: check-floorplan check-place flow-ci FORCE

floorplan:     $(FLOW_RESULTS)/2_floorplan.odb
place-gp:      $(FLOW_RESULTS)/3_3_place_gp.odb
place:         $(FLOW_RESULTS)/3_place.odb
place-def:     $(FLOW_PLACED_DEF)
place-netlist: $(FLOW_SCAN_NETLIST)
picture:       $(FLOW_PICTURE)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage has a stamp holding a hash of its inputs' content, its own part
# of the settings and the stamp of the stage before it. A stamp is rewritten
# only when the hash changes, so a stage reruns when its inputs change in
# content, never when they are merely touched, and every later stage follows.
config_section = awk -v want='$(1)' -f scripts/config_section.awk $(FLOW_CONFIG_FILES)

# The sections that the stamps above read. A setting outside them would
# change a layout without rerunning its stage.
STAMPED_SECTIONS := Design and kit|Routing layers|Floorplan|Power grid|Global placement|Resizing and detailed placement
CONFIG_SECTION_FILES ?= flow/config.mk $(filter-out flow/config.mk,$(wildcard */config.mk))

.PHONY: config-sections

config-sections:
	awk -v check='$(STAMPED_SECTIONS)' -f scripts/config_section.awk $(CONFIG_SECTION_FILES)

define update_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(2) md5sum $(1) /dev/null; $(3); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(FLOW_STAMPS)/synth.hash: $(FLOW_NETLIST) FORCE
	$(call update_stamp,$(FLOW_NETLIST) $(FLOW_SDC) flow/flow.mk, \
	  echo $(PNR_EXE);, \
	  $(call config_section,Design and kit); $(call config_section,Routing layers))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash FORCE
	$(call update_stamp,flow/floorplan.tcl flow/scan_swap.tcl flow/fences.tcl flow/pins.tcl, \
	  cat $<;, $(call config_section,Floorplan))

$(FLOW_STAMPS)/pdn.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	$(call update_stamp,flow/pdn.tcl,cat $<;,$(call config_section,Power grid))

$(FLOW_STAMPS)/global.hash: $(FLOW_STAMPS)/pdn.hash FORCE
	$(call update_stamp,flow/scan_stitch.tcl,cat $<;,$(call config_section,Global placement))

$(FLOW_STAMPS)/detail.hash: $(FLOW_STAMPS)/global.hash FORCE
	$(call update_stamp,flow/spares.tcl,cat $<;,$(call config_section,Resizing and detailed placement))

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage runs the flow's own steps unconditionally, so the stamps alone
# decide what is rebuilt. Order-only prerequisites keep the stages in order.

# The layout sees scan_en switching, so that chain links get hold repair.
# The SDC then leaves out its case analysis on scan_en, which sign-off keeps.
# Every stage reads this source SDC, not the copy that the flow writes after
# a stage: the scan swap replaces the flops, and a written copy loses every
# exception that named them (the TX hold multicycle among them).
FLOW_STAGE_SDC := $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	{ echo 'set ::scan_en_free 1'; cat $(FLOW_SDC); } > $(FLOW_STAGE_SDC)
	$(ORFS_PNR) do-1_synth
	cp $(FLOW_STAGE_SDC) $(FLOW_RESULTS)/1_synth.sdc

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_STAMPS)/floorplan.hash \
                                           | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS_PNR) do-2_1_floorplan
	cp $(FLOW_STAGE_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc
	$(ORFS_PNR) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/pdn.hash \
                                 | $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS_PNR) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global.hash \
                                  | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS_PNR) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/detail.hash \
                             | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS_PNR) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------
$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(PNR_PATH) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# Netlist with the scan flops and chains, for the equivalence check
$(FLOW_SCAN_NETLIST): $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) \
	  $(ORFS_PNR) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=write_verilog

$(FLOW_PICTURE): $(FLOW_PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture

# The checks read the placed DEF in the open tool, so that they hold the
# layout to the constraints and targets whatever tool made it.
CHECK_DEF ?= $(FLOW_PLACED_DEF)

check-place: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=check_place

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan

flow-ci: check-place check-floorplan

# ----------------------------------------------------------------------------
# Paths by unit
# ----------------------------------------------------------------------------
# Setup paths at the slow corner by unit, from the placed database by
# default, for the run records. PATHS_PARASITICS=global_routing and
# PATHS_TREE_BUILT=1 time a later database.
PATHS_DB          ?= $(FLOW_RESULTS)/3_place.odb
PATHS_STEM        ?= placed_paths
PATHS_PARASITICS  ?= placement
PATHS_TREE_BUILT  ?= 0

.PHONY: placed-paths

placed-paths: $(PATHS_DB)
	PATHS_ODB=$(abspath $(PATHS_DB)) PATHS_SDC=$(abspath $(FLOW_SDC)) \
	PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_TREE_BUILT=$(PATHS_TREE_BUILT) \
	  $(ORFS_PNR) run RUN_SCRIPT=$(abspath flow/placed_paths.tcl) RUN_LOG_NAME_STEM=$(PATHS_STEM) \
	  > /dev/null 2>&1; status=$$?; \
	  sed -n '/^placed_paths:/,$$p' $(FLOW_LOGS)/$(PATHS_STEM).log > $(FLOW_REPORTS)/$(PATHS_STEM).txt; \
	  cat $(FLOW_REPORTS)/$(PATHS_STEM).txt; \
	  test $$status = 0 && grep -q '^placed_paths: done' $(FLOW_REPORTS)/$(PATHS_STEM).txt
