# ============================================================================
# herschelite_100_bist_power.toml : at-speed BIST power and drop, 100 MHz
# ============================================================================

# Run with --only power,ir and the BIST run as power_workload in bist mode.
# The window holds the chip's two March passes of its bist run, read from
# the bench's notes at this grade, so that the drop is that of the March and
# not of the traffic around it.
include = ["signoff/herschelite_100.toml"]

[power]
from_ns = 1300000
to_ns   = 1900000
