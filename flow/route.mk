# ============================================================================
# route.mk
# Clock tree, routing and final stages of kirtle_npa
# ============================================================================

include tools/route_tools.mk

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Each group is passed to the flow on its command line and hashed into its
# stage's stamp, so that a changed value reruns that stage and those after.
ROUTE_CORES     := 8
FLOW_SHIFT_SDC  ?= constraints/$(TOP)_shift.sdc
CLOCK_BUFFERS   := BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                   BUFx4f_ASAP7_75t_L

STAGE_SETTINGS   = NUM_CORES=$(ROUTE_CORES) \
                   FLOW_STAGE_SDC=$(abspath $(FLOW_STAGE_SDC)) \
                   FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC))

# The 10 ps hold margin covers the step from placement estimates to
# extracted wires, which cost up to 4 ps of hold at the fast corner.
HOLD_MARGIN     := 10

CTS_SETTINGS     = PRE_CTS_TCL=$(abspath flow/cts.tcl) \
                   POST_CTS_TCL=$(abspath flow/post_cts.tcl) \
                   CTS_ARGS='-buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_L $(PNR_CTS_OPTIONS)' \
                   SKIP_CTS_REPAIR_TIMING=1 \
                   HOLD_SLACK_MARGIN=$(HOLD_MARGIN) \
                   SETUP_SLACK_MARGIN=0 \
                   $(CTS_LAYOUT_SETTINGS)

# A layout's own tree settings and the scripts that they name, both empty
# for the releases
CTS_LAYOUT_SETTINGS ?=
CTS_LAYOUT_SCRIPTS  ?=

GRT_SETTINGS     = SKIP_INCREMENTAL_REPAIR=1

DRT_SETTINGS     =

FINAL_SETTINGS   = GDS_ALLOW_EMPTY='fake.*' $(FINAL_LAYOUT_SETTINGS)

# A layout's own final-stage settings and scripts, empty for the releases
FINAL_LAYOUT_SETTINGS ?=
FINAL_LAYOUT_SCRIPTS  ?=

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
FLOW_ROUTED_DEF     := $(FLOW_DIR)/$(TOP)_routed.def
FLOW_ROUTED_NETLIST := $(FLOW_DIR)/$(TOP)_routed.v
FLOW_ROUTED_PICTURE := $(FLOW_DIR)/$(TOP)_routed.png
FLOW_GDS            := $(FLOW_RESULTS)/6_final.gds
FLOW_CTS_DEF        := $(FLOW_DIR)/$(TOP)_cts.def
FLOW_CONGESTION     := $(FLOW_DIR)/$(TOP)_congestion.png

.PHONY: cts grt route final gds route-def route-netlist route-picture congestion-picture

cts:           $(FLOW_RESULTS)/4_cts.odb
grt:           $(FLOW_RESULTS)/5_1_grt.odb
route:         $(FLOW_RESULTS)/5_route.odb
final:         $(FLOW_RESULTS)/6_final.odb
gds:           $(FLOW_GDS)
route-def:     $(FLOW_ROUTED_DEF)
route-netlist: $(FLOW_ROUTED_NETLIST)
route-picture: $(FLOW_ROUTED_PICTURE)
congestion-picture: $(FLOW_CONGESTION)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/detail.hash FORCE
	$(call update_stamp,flow/cts.tcl flow/post_cts.tcl $(FLOW_SHIFT_SDC) $(CTS_LAYOUT_SCRIPTS),cat $<;,echo "$(CTS_SETTINGS)")

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.hash FORCE
	$(call update_stamp,flow/global_route.tcl,cat $<;,echo "$(GRT_SETTINGS)")

$(FLOW_STAMPS)/drt.hash: $(FLOW_STAMPS)/grt.hash FORCE
	$(call update_stamp,,cat $<;,echo "$(DRT_SETTINGS)")

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/drt.hash FORCE
	$(call update_stamp,flow/final_report.tcl $(FINAL_LAYOUT_SCRIPTS),cat $<;,echo "$(FINAL_SETTINGS)")

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The flow writes each stage's SDC back from the timer, which loses the
# exceptions that name the swapped scan flops. Every stage from the tree on
# reads the source SDC instead, with the tree marked as built.
define stage_sdc
	{ echo 'set ::clock_tree_built 1'; cat $(FLOW_STAGE_SDC); } > $(1)
endef

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash | $(FLOW_RESULTS)/3_place.odb
	$(ORFS_PNR) $(STAGE_SETTINGS) $(CTS_SETTINGS) do-4_1_cts do-4_cts
	$(call stage_sdc,$(FLOW_RESULTS)/4_cts.sdc)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.hash | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_PNR) $(STAGE_SETTINGS) $(GRT_SETTINGS) \
	  PRE_GLOBAL_ROUTE_TCL=$(abspath flow/global_route.tcl) do-5_1_grt
	$(call stage_sdc,$(FLOW_RESULTS)/5_1_grt.sdc)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/drt.hash | $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_PNR) $(STAGE_SETTINGS) $(DRT_SETTINGS) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.hash | $(FLOW_RESULTS)/5_route.odb
	$(ORFS_PNR) $(STAGE_SETTINGS) $(FINAL_SETTINGS) \
	  PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_GDS): $(FLOW_RESULTS)/6_final.odb
	$(ORFS_PNR) $(STAGE_SETTINGS) $(FINAL_SETTINGS) do-gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
$(FLOW_ROUTED_DEF): $(FLOW_RESULTS)/6_final.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(PNR_PATH) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_ROUTED_NETLIST): $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.v $@

$(FLOW_ROUTED_PICTURE): $(FLOW_ROUTED_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(abspath flow/route_picture.tcl) RUN_LOG_NAME_STEM=route_picture

# The congestion map is drawn from a global route of the tree stage's layout
# in the open tool, with the stage's own layers and capacities.
$(FLOW_CTS_DEF): $(FLOW_RESULTS)/4_cts.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(PNR_PATH) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_CONGESTION): $(FLOW_CTS_DEF) flow/congestion_picture.tcl flow/global_route.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(abspath $<) CONGESTION_FILE=$(abspath $@) \
	CONGESTION_GRT_TCL=$(abspath flow/global_route.tcl) \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(abspath flow/congestion_picture.tcl) RUN_LOG_NAME_STEM=congestion_picture
