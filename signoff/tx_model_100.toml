# ============================================================================
# tx_model_100.toml : sign-off of the transmitter model partition, 100 MHz grade
# ============================================================================

include = ["signoff/tx_model_100.limits.toml", "signoff/tx_model_common.toml"]
design  = "designs/tx_model_100.json"

[files]
synth = "build/synth/tx_model/tx_model.v"
def   = "build/tx_model/filled.def"
gds   = "build/tx_model/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tx_model_100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tx_model_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tx_model_100_bist.sdc"]

# Power and drop
# The activity is that of the partition bench's workload run, which plays
# the chip's workload traffic at the partition's ports. Its supply is fed at
# its TopMetal1 pin straps, which the chip's TopMetal2 mesh crosses every
# 75.6 um.
# The specification's power and IR targets stand at the slow corner. A
# second run with -D power_corner=typ_1p20V_25C gives the typical power,
# and a third with -D power_workload=test=tx_bist -D power_mode=bist the
# drop and current of at-speed BIST.
[vars]
power_corner   = "slow_1p08V_125C"
power_workload = "test=workload"
power_mode     = "func"

[power]
workload = "$power_workload"
mode     = "$power_mode"
corner   = "$power_corner"
