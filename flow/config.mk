# ============================================================================
# config.mk
# Layout flow settings of kirtle_npa, by stage
# ============================================================================

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)/..)

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME         = kirtle_npa
export DESIGN_NICKNAME     = kirtle_npa
export PLATFORM            = asap7

FLOW_NETLIST              ?= $(PROJECT_DIR)/build/synth/kirtle_npa.v
FLOW_SDC                  ?= $(PROJECT_DIR)/constraints/kirtle_npa_func.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# The netlist mixes three threshold flavours. The first one named gives the
# flops, taps, fillers, ties and hold buffers, as in synthesis.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

REGFILE                    = fakeregfile_64x64
COEF_RAM                   = fakeram7_128x64
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(REGFILE).lef \
                             $(PLATFORM_DIR)/lef/$(COEF_RAM).lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/$(REGFILE).lib \
                             $(PLATFORM_DIR)/lib/NLDM/$(COEF_RAM).lib

# The macros have a typical view only, so it is loaded at both corners.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design's settings are read, so it
# is set with override. DFFHQx4 has no scan twin, and the scan swap expects
# only DFFHQN flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7*

export NUM_CORES           = 4
export OR_SEED             = 7
export SKIP_REPORT_METRICS = 0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh. M1 is left to the cells' own pins.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The first initialization is replaced by FOOTPRINT_TCL, which sizes the die
# from the same utilization and aspect (height over width) and places the
# macros. Setting FOOTPRINT_TCL also keeps the stock pin placer out.
export CORE_UTILIZATION    = 54
export CORE_ASPECT_RATIO   = 0.769
export CORE_MARGIN         = 2.16

# The abstract of release 1.0 is the hand-off that every later build keeps,
# so its core (141.318 x 108.810 um) and its fences' heights in rows hold,
# whatever the cell area of the netlist.
export CORE_SIZE           = 141.318 108.810
export FENCE_ROWS          = rx_lane_0 56 rx_lane_c 20 rx_lane_1 56 tx 77
export FOOTPRINT_TCL       = $(FLOW_CONFIG_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_CONFIG_DIR)/scan_swap.tcl

# Rows stop this far from every macro edge, on all four sides.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08

export PRE_MACRO_PLACE_TCL  = $(FLOW_CONFIG_DIR)/fences.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL             = $(FLOW_CONFIG_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE    = $(WORK_HOME)/scan_chains.txt
export SCAN_CHAIN_COUNT    = 8
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Resizing and detailed placement
# ----------------------------------------------------------------------------
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Spare groups of 14 cells on a 6 x 5 grid over the logic area, about 1% of
# the placed cells, placed after detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/spares.tcl
export SPARE_GRID          = 6 5
