# ============================================================================
# metal_eco.mk
# ECO 1 as a metal change on release 1.0's routed database
# ============================================================================
# These rules are not included by the Makefile. Their net finder
# (scripts/eco1_nets.py) finds ECO 1's nets in release 1.0's netlist by
# their logic function, and finds no STEP read select in the netlist of
# the current RTL, so release 1.1 is laid out by a run of its own RTL
# (eco/eco.mk). The rules, the ECO stage (flow/eco1.tcl) and the faults of
# its connections (tests/faults/eco_rewire.py) run at commit 2446f61, whose
# Makefile includes them in eco/eco.mk.

# ============================================================================
# Layout of ECO 1
# ============================================================================
# The ECO starts from the routed database of release 1.0 and writes the
# flow's fill-stage database of a layout of its own, from which the flow's
# final report, GDS merge and views follow as for the release.
ECO_FLOW       := $(ECO_DIR)/flow
ECO_RESULTS    := $(ECO_FLOW)/results
ECO_NETS       := $(ECO_FLOW)/eco1_nets.tcl
ECO_CHAINS     := $(ECO_FLOW)/scan_chains.txt
ECO_DB         := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DB   := $(ECO_RESULTS)/6_final.odb
ECO_GDS        := $(ECO_RESULTS)/6_final.gds
ECO_ROUTED_DEF := $(ECO_FLOW)/$(TOP)_routed.def
ECO_NETLIST    := $(ECO_FLOW)/$(TOP)_routed.v
ECO_PICTURE    := $(ECO_FLOW)/$(TOP)_routed.png

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
           WORK_HOME=$(abspath $(ECO_FLOW)) \
           RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
           LOG_DIR=$(abspath $(ECO_FLOW)/logs) \
           REPORTS_DIR=$(abspath $(ECO_FLOW)/reports) \
           OBJECTS_DIR=$(abspath $(ECO_FLOW)/objects) \
           FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
           FLOW_SDC=$(abspath $(FLOW_SDC)) \
           $(if $(ASAP7_VT),ASAP7_USE_VT="$(ASAP7_VT)")

.PHONY: eco-nets eco-layout eco-final eco-gds eco-def eco-netlist eco-picture

eco-nets:    $(ECO_NETS)
eco-layout:  $(ECO_DB)
eco-final:   $(ECO_FINAL_DB)
eco-gds:     $(ECO_GDS)
eco-def:     $(ECO_ROUTED_DEF)
eco-netlist: $(ECO_NETLIST)
eco-picture: $(ECO_PICTURE)

$(ECO_NETS): scripts/eco1_nets.py $(FLOW_ROUTED_NETLIST) $(FLOW_DIR)/scan_chains.txt
	@mkdir -p $(ECO_FLOW)
	python3 scripts/eco1_nets.py $(FLOW_ROUTED_NETLIST) $(FLOW_DIR)/scan_chains.txt $@ \
	  --liberty $(CELL_LIBS)

# The SDCs of the release's last stages go with the database, since the
# flow's final report reads them beside it.
$(ECO_DB): flow/eco1.tcl $(ECO_NETS) $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/objects
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_SDC=$(abspath $(FLOW_RESULTS)/6_1_fill.sdc) \
	ECO_NETS=$(abspath $(ECO_NETS)) ECO_OUT_DB=$(abspath $@) \
	ECO_CHAINS_IN=$(abspath $(FLOW_DIR)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS)) \
	  $(ECO_ORFS) OPENROAD_EXE=$(PNR_PATH) $(STAGE_SETTINGS) \
	  run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=eco1
	@sed -n '/^ECO 1 cells/,/^ECO 1 nets/p' $(ECO_FLOW)/logs/eco1.log

$(ECO_FINAL_DB): $(ECO_DB) flow/final_report.tcl
	$(ECO_ORFS) OPENROAD_EXE=$(PNR_PATH) $(STAGE_SETTINGS) $(FINAL_SETTINGS) \
	  PRE_FINAL_REPORT_TCL=$(abspath flow/final_report.tcl) do-6_final.sdc do-6_report

$(ECO_GDS): $(ECO_FINAL_DB)
	$(ECO_ORFS) OPENROAD_EXE=$(PNR_PATH) $(STAGE_SETTINGS) $(FINAL_SETTINGS) do-gds

$(ECO_ROUTED_DEF): $(ECO_FINAL_DB)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(PNR_PATH) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(ECO_NETLIST): $(ECO_FINAL_DB)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_PICTURE): $(ECO_ROUTED_DEF) flow/eco1_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(ECO_ORFS) OPENROAD_EXE=$(VIEW_PATH) run RUN_SCRIPT=$(abspath flow/eco1_picture.tcl) \
	  RUN_LOG_NAME_STEM=eco1_picture

# ============================================================================
# Own checks of the ECO layout
# ============================================================================
.PHONY: eco-check-floorplan eco-scan-shift eco-clock-report eco-layout-figures eco-four-state

eco-check-floorplan: $(ECO_ROUTED_DEF) $(ECO_DB)
	CHECK_DEF=$(abspath $(ECO_ROUTED_DEF)) \
	  $(ECO_ORFS) OPENROAD_EXE=$(VIEW_PATH) SCAN_CHAINS_FILE=$(abspath $(ECO_CHAINS)) \
	  run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The inner make takes the netlist as it stands, so that a damaged copy of
# it (a planted fault) is shifted and not rebuilt.
eco-scan-shift: $(ECO_NETLIST) $(ECO_DB)
	$(MAKE) --no-print-directory scan-shift -o $(ECO_NETLIST) SCAN_SHIFT_NETLIST=$(ECO_NETLIST) \
	  SCAN_CHAIN_LIST=$(ECO_CHAINS) CHECKS_DIR=$(ECO_DIR)/checks

eco-clock-report: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def \
	  CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_DIR=$(ECO_DIR)/checks

eco-layout-figures: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory layout-figures LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	  CHECKS_DIR=$(ECO_DIR)/checks

eco-four-state: $(ECO_STAMP)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(ECO_SRC)/rtl \
	  CHECKS_DIR=$(ECO_DIR)/checks

# ============================================================================
# Hand-off views of the ECO layout
# ============================================================================
# The same rules as for release 1.0, pointed at the ECO layout. The LEF and
# the pin order are compared with release 1.0's own committed views.
ECO_HANDOFF_DIR    := $(ECO_DIR)/handoff
ECO_HANDOFF_COMMIT := handoff/eco1
ECO_HANDOFF_VARS    = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_COMMIT_DIR=$(ECO_HANDOFF_COMMIT) \
                      HANDOFF_SOURCE_ODB=$(ECO_FINAL_DB) HANDOFF_SOURCE_DEF=$(ECO_ROUTED_DEF) \
                      HANDOFF_SOURCE_GDS=$(ECO_GDS) HANDOFF_SOURCE_NETLIST=$(ECO_NETLIST) \
                      HANDOFF_SOURCE_SPEF=$(ECO_RESULTS)/6_final.spef HANDOFF_SOURCE_CHAINS=$(ECO_CHAINS)

.PHONY: eco-handoff eco-handoff-commit eco-check-handoff

eco-handoff: $(ECO_GDS) $(ECO_ROUTED_DEF) $(ECO_NETLIST)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-commit: eco-handoff
	@mkdir -p $(ECO_HANDOFF_COMMIT)
	cp $(addprefix $(ECO_HANDOFF_DIR)/$(TOP),_slow.lib _typical.lib _fast.lib _scan.txt \
	     _func.sdc _shift.sdc _context.sdc) $(ECO_HANDOFF_COMMIT)/

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF_VARS)

# ============================================================================
# Paths of the change
# ============================================================================
# The endpoints that the ECO touches, timed on release 1.0 and on the ECO
# layout with the flow's parasitics, for the run record. Sign-off's own
# timing is what judges them.
ECO_PATHS_DIR   := $(ECO_DIR)/paths
ECO_PATHS_RUNS  := $(foreach layout,release eco,$(foreach mode,func shift, \
                     $(foreach corner,SS FF,$(ECO_PATHS_DIR)/$(layout)_$(mode)_$(corner).log)))
paths_word       = $(word $(1),$(subst _, ,$(notdir $(basename $@))))

.PHONY: eco-paths

eco-paths: $(ECO_NETLIST) $(ECO_FINAL_DB)
	@rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	@$(MAKE) --no-print-directory -j4 $(ECO_PATHS_RUNS)
	@cat $(ECO_PATHS_RUNS) | grep -E '^(eco1_paths|  )' | tee $(ECO_PATHS_DIR)/summary.txt

$(ECO_PATHS_DIR)/%.log:
	@TOP=$(TOP) PATHS_MODE=$(call paths_word,2) PATHS_CORNER=$(call paths_word,3) \
	PATHS_LIBS="$(strip $(call corner_libs,$(call paths_word,3)))" \
	PATHS_NETLIST=$(if $(filter eco,$(call paths_word,1)),$(ECO_NETLIST),$(FLOW_ROUTED_NETLIST)) \
	PATHS_SPEF=$(if $(filter eco,$(call paths_word,1)),$(ECO_RESULTS),$(FLOW_RESULTS))/6_final.spef \
	PATHS_SDC=constraints/$(TOP)_$(call paths_word,2).sdc \
	  timeout 900 sta -no_init -no_splash -exit scripts/eco1_paths.tcl > $@ 2>&1 \
	  && sed -i "1i layout $(call paths_word,1)" $@

# ============================================================================
# Equivalence of the ECO netlist
# ============================================================================
# The routed ECO netlist against the patched RTL, in functional mode, as the
# release's scan netlist is proved against its own RTL. The ECO netlist is
# the release's synthesis with spare cells, so the release's synthesis
# stages guide the proof: those of the patched RTL name other nets.
.PHONY: eco-equiv

# The inner make keeps the release's layout input, so that a new synthesis
# directory does not reach the release's stage stamps.
eco-equiv: $(ECO_NETLIST) $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv-scan -o $(ECO_NETLIST) SCAN_NETLIST=$(ECO_NETLIST) \
	  RTL_LIST=$(ECO_RTL_LIST) FLOW_NETLIST=$(FLOW_NETLIST) \
	  EQUIV_DIR=$(shell readlink -f $(BUILD))/eco/equiv
