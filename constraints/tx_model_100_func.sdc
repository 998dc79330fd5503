# ============================================================================
# tx_model_100_func.sdc : transmitter model constraints, 100 MHz grade, functional mode
# ============================================================================

set core_period 10.0
set constraint_mode func
source constraints/tx_model.sdc
