# ============================================================================
# extract_filled.tcl : parasitics of the filled DEF
# ============================================================================

# The flow's own extraction reads the database, which holds no fill, so the
# views are timed on this one.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FILLED_DEF)

set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  error "$::env(FILLED_DEF) holds no fill"
}
puts "extract_filled: $fills fill shapes"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FILLED_SPEF)
