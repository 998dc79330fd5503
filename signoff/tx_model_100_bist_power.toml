# ============================================================================
# tx_model_100_bist_power.toml : at-speed BIST power and drop, 100 MHz
# ============================================================================

# Run with --only power,ir and the BIST run as power_workload in bist mode.
# The window holds the partition's two back-to-back March passes of its
# tx_bist run, read from the bench's notes at this grade, so that the drop
# is that of the March and not of the traffic around it.
include = ["signoff/tx_model_100.toml"]

[power]
from_ns = 1000
to_ns   = 205000
