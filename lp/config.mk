# ============================================================================
# config.mk
# Layout flow settings of the low-power build of kirtle_npa (release 1.3)
# ============================================================================
# The build takes every setting of the release's layout and changes only
# those below, each for the reason given beside it. Its sections carry the
# release's names, so that each change reruns its own stage.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The build is a drop-in for releases 1.0 and 1.1, so its core is release
# 1.0's (141.318 x 108.810 um), whatever its own cell area. The macro
# places, pins, fences and grid follow from the core as in the release.
export CORE_SIZE           = 141.318 108.810

# The RX pins span their lane fences, so the fences keep release 1.0's
# heights in rows, with the RX pins where they stand in its abstract.
export FENCE_ROWS          = rx_lane_0 56 rx_lane_c 20 rx_lane_1 56 tx 77
