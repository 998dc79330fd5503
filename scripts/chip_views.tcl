# ============================================================================
# chip_views.tcl : chip timing view of one corner and abstract LEF
# ============================================================================

# The chip's views are written from the sign-off command's own database and
# extracted parasitics, since the layout flow's final report does not
# extract the chip. One corner a session, so that each view keeps its own
# corner's delays.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view constraints carry no driving cell, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc constraints/herschelite_view.sdc

# The extraction writes flat names with dots and its own divider.
set spef $::env(VIEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $out
write_timing_model -library_name herschelite_${corner} $out/herschelite_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/herschelite.lef
}
