# ============================================================================
# views.tcl : timing view of one corner and abstract LEF
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold misses at the chip.
set corner  $::env(VIEW_CORNER)
set level   $::env(DESIGN_NAME)
set out     $::env(VIEW_DIR)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The view constraints carry no driving cell, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc constraints/${level}_view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/6_final.spef]} {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} $out/${level}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${level}.lef
}
