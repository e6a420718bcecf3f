# ============================================================================
# route_tools.mk
# Clock tree options of the place-and-route tool
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The clock gates stand about one gate delay (35 ps) ahead of their flops
# and still count as aclk sinks, so the register tree keeps 40 ps of the
# 80 ps that the specification allows.
PNR_CTS_OPTIONS := -max_skew 40

# The low-power build's tree. With its gate copies the builder aimed its
# leaves at a 33 ps slew and put a buffer behind most copies, twice the
# release's cells. A 50 ps aim, near the release's 54 ps, lets a copy drive
# its 24 flops alone. The limit at the pins is 60 ps at the typical corner.
LP_PNR_CTS_OPTIONS := -max_skew 40 -max_slew 50

# The compact outline's RX lane trees, built ahead of its aclk tree. Without
# the slew aim they keep a root buffer under each mux and leaves of equal
# size, as in release 1.1.
COMPACT_LANE_CTS_OPTIONS := -max_skew 40

# The register-file derivative's tree and tree-stage repair: release 1.3's
# tree options, with BUFx6f driving the leaf clusters. A bound of 24 sinks
# on the clusters gave 327 leaves and more clock power. Without a leaf cell
# the builder drove 168 of 230 leaves with BUFx12f, and the clock group drew
# 3.877 mW against release 1.3's 3.659, which put the standard cells 0.9%
# above release 1.3's; with BUFx6f leaves it drew 3.548 mW. The repair
# otherwise also pads macro inputs that already meet its margin.
REGFILE_PNR_CTS_OPTIONS := -max_skew 40 -max_slew 50 -sink_clustering_buffer BUFx6f_ASAP7_75t_L
REGFILE_REPAIR_OPTIONS  := -hold_missed_only

# The hold recovery of the low-power build (release 1.7): its tree-stage
# repair, as the register-file derivative's, keeps nothing in hand at ends
# that already meet the repair's margin.
LPR_REPAIR_OPTIONS := -hold_missed_only
