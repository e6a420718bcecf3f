# ============================================================================
# config.mk
# Layout flow settings of the hold recovery of the low-power build of
# kirtle_npa (release 1.7)
# ============================================================================
# The build re-lays release 1.3's netlist in release 1.0's slot. Up to the
# placement every setting is release 1.3's, so that the placed layout is
# release 1.3's; the build's own settings act from the tree stage on and are
# passed with the stage (lpr/lpr.mk).

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.3's core and fences, which are release 1.0's (141.318 x 108.810
# um), with the RX pins where they stand in its abstract.
export CORE_SIZE           = 141.318 108.810
export FENCE_ROWS          = rx_lane_0 56 rx_lane_c 20 rx_lane_1 56 tx 77
