# ============================================================================
# tx_model_flow.sdc : transmitter model constraints, layout flow, scan enable free
# ============================================================================

# The layout is closed at the 100 MHz grade's period, and the 85 MHz grade
# signs the same layout.
set core_period 10.0
set constraint_mode flow
source constraints/tx_model.sdc
