# ============================================================================
# herschelite_100_func.sdc : chip constraints, 100 MHz grade, functional mode
# ============================================================================

set core_period 10.0
set constraint_mode func
source constraints/herschelite.sdc
