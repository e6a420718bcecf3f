# ============================================================================
# config.mk
# Layout flow settings of the register-file derivative of kirtle_npa
# ============================================================================
# The derivative takes every setting of the release's layout and changes only
# those below, each for the reason given beside it. Its sections carry the
# release's names, so that each change reruns its own stage.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
# Both stores are 128x64 two-port register files, one master for all nine.
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A drop-in for release 1.0's slot: its core (141.318 x 108.810 um) and its
# fence boxes, so that every pin stands where it did. The band is 33.6 um
# tall, 5.6 um more than the release's, and the places that the flow would
# derive from its top are given instead:
#   - the coefficient macro at 45.36 um (top 78.96 um, halo to 80.04 um),
#     under the TX fence, where one channel above the band would put it
#     inside the fence;
#   - the lane stack's top at 88.83 um, where centring it would move every
#     RX pin 2.7 um north;
#   - the TX fence from 81.27 um, release 1.0's.
export CORE_SIZE           = 141.318 108.810
export FENCE_ROWS          = rx_lane_0 56 rx_lane_c 20 rx_lane_1 56 tx 77
export COEF_MACRO_Y        = 45.36
export FENCE_STACK_TOP     = 88.83
export TX_FENCE_LOWER      = 81.27

# The 128x64 file's supply stripes start 48 nm inside its pin edge, where
# the 64x64 file's start at 96 nm, so the router can reach a west-facing
# pin only from some phases of the M5 tracks. At release 1.0's places the
# pins of macros 3 and 7 and of the coefficient macro left 713 shorts and
# spacing faults on M4. Two sites west (0.108 um) clears them.
export MACRO_SHIFT_SITES   = {g_macro\W+3\W} -2 {g_macro\W+7\W} -2 {u_coef_store} -2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The macro grid covers the one master. The release's M8 pitch and offset
# put two pairs of straps over the taller band (5.16 and 26.76 um).
export PDN_MACRO_CELLS     = fakeregfile_128x64
