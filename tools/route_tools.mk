# ============================================================================
# route_tools.mk
# Clock tree options of the place-and-route tool
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The clock gates stand about one gate delay (35 ps) ahead of their flops
# and still count as aclk sinks, so the register tree keeps 40 ps of the
# 80 ps that the specification allows.
PNR_CTS_OPTIONS := -max_skew 40
