# ============================================================================
# tx_model_100_bist.sdc : transmitter model constraints, 100 MHz grade, BIST mode
# ============================================================================

set core_period 10.0
set constraint_mode bist
source constraints/tx_model.sdc
