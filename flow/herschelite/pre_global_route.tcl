# ==============================================================================
# pre_global_route.tcl : routing capacity and the clock trunk layers
# ==============================================================================

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
# Metal2 carries most pin access and is kept back the most. The horizontal
# layers stay nearly whole, because the nets that cross the frame-store
# channel run east and west. The adjustments are set here rather than with
# the floorplan, since the routability-driven placer reads them too.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# ------------------------------------------------------------------------------
# Clock trunk on Metal4 and Metal5
# ------------------------------------------------------------------------------
# The trunk nets carry the clock_trunk rule from the clock script. The global
# router would otherwise take Metal2 and Metal3 for their straight runs.
set ::net_layers {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend ::net_layers [$net getName] Metal4-Metal5
  }
}
if {[llength $::net_layers] == 0} {
  utl::error FLW 772 "No net carries the clock_trunk rule."
}
source $::env(NET_LAYERS_TCL)

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/herschelite/macro_inputs.tcl

# The repair on the global routes keeps a fifth of each pin's capacitance
# limit in hand. A group memory output's extracted wire came out 2% over
# its 64 fF limit, where the repair's estimate had read it under. Set here,
# the margin leaves placement and the tree as they were.
set ::env(CAP_MARGIN) 20
