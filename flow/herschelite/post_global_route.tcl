# ==============================================================================
# post_global_route.tcl : scan shift and capture hold repair on the global routes
# ==============================================================================

# The flow's constraints leave scan enable free but time the TS data pins
# and rst_n against their own clocks or bounds. In shift and capture mode
# those pins feed chain heads, receiver registers and the reset synchronizers
# on clk, so that hold is not seen by the flow's repairs. Here the shift and
# capture constraints are read in modes of their own, and hold is repaired on
# the global routes. The flow's constraints are then read back, because the
# stage writes them out for the later stages.
set test_sdc $::env(PROJECT_ROOT)/constraints

# The first mode takes over the stage's slow and fast scenes.
read_sdc -mode shift $test_sdc/herschelite_shift.sdc
read_sdc -mode capture $test_sdc/herschelite_capture.sdc
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
foreach scene {slow fast capture_slow capture_fast} {
  set_scene $scene
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
report_worst_slack -min

set_scene slow
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min

set_mode flow
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
