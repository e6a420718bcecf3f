# ============================================================================
# config.mk
# Layout flow settings of the compact outline of kirtle_npa (release 1.4)
# ============================================================================
# The derivative takes every setting of the release's layout and changes only
# those below, each for the reason given beside it. Its sections carry the
# release's names, so that each change reruns its own stage.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The SoC gives the block a slot, so the core is a size and not a
# utilization: 2,444 sites by 376 rows, with the release's 2.16 um margins.
# The band's four channels come to 16.27 um, 14.0 um of tapped row between
# the halos. The lane fences are sized from their own cells at half fill.
export CORE_SIZE           = 131.976 101.520
export FLOORPLAN_SLOT      = $(CORE_SIZE)

# The fences follow the cells in the smaller core, not release 1.0's rows.
export FENCE_ROWS          =

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M8 and M9 mesh carries the current. M8 keeps the release's pitch and
# offset, which put two pairs of straps over the band and fit five pairs in
# the new core; with the pairs centred instead, only one pair crossed the
# band and the register files dropped 2.9% (VDD) and 3.0% (VSS). M9 takes
# seven pairs, as many as in the release, at 18.856 um, centred in x.
export PDN_MESH_PITCH      = 21.6 18.856
export PDN_MESH_OFFSET     = 3.0 7.828
