# ============================================================================
# herschelite_100_bist.sdc : chip constraints, 100 MHz grade, BIST mode
# ============================================================================

set core_period 10.0
set constraint_mode bist
source constraints/herschelite.sdc
