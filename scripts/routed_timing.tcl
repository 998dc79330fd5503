# ==============================================================================
# routed_timing.tcl : routed-stage worst slack, one corner and mode
# ==============================================================================

# Run through the flow's run target with LAYOUT_STAGE, TIMING_CORNER,
# TIMING_MODE and TIMING_REPORT set. The router's own extraction refuses
# the chip's pad nets, so the routed design is timed on global-route
# estimates, with the tree's clocks propagated, one corner a session as
# sign-off reads it. A line is added to the report.
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report [open $::env(TIMING_REPORT) a]
puts $report [format "%-8s %-5s setup %7.3f ns  tns %7.3f ns  hold %7.3f ns  tns %7.3f ns" $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
close $report
