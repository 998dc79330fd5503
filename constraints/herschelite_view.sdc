# ============================================================================
# herschelite_view.sdc : chip constraints, timing views, no driving cell
# ============================================================================

set constraint_mode view
source constraints/herschelite.sdc
