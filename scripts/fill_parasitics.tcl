# ============================================================================
# fill_parasitics.tcl : corner parasitics of a filled DEF
# ============================================================================
#
# Exit status: 0 written, 2 the parasitics could not be made.

proc cannot_run {message} {
  puts "fill_parasitics: $message"
  puts "fill_parasitics: FAIL (parasitics not written)"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
  return [string trim $::env($name)]
}

# ----------------------------------------------------------------------------
# Inputs, set by makefiles/checks.mk
# ----------------------------------------------------------------------------
set def     [setting CHECK_DEF]
set rules   [setting CHECK_RULES]
set scales  [setting CHECK_SCALES]
set out_dir [file normalize [setting CHECK_OUT]]
if {[llength $scales] % 2 != 0} {
  cannot_run "CHECK_SCALES is not a list of corner and factor pairs"
}

if {[catch {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def $def
} message]} {
  cannot_run "loading the layout failed: $message"
}
if {![file readable $rules]} {
  cannot_run "cannot read $rules"
}

# The point of these parasitics is the fill, so a DEF without it is refused.
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  cannot_run "$def holds no fill"
}

# ----------------------------------------------------------------------------
# Nominal extraction
# ----------------------------------------------------------------------------
file mkdir $out_dir
set nominal $out_dir/nominal.spef
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $nominal
} message]} {
  cannot_run "extraction failed: $message"
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's rules are nominal only. Each corner is the nominal extraction
# with its capacitance unit scaled by the corner's factor, as the sign-off
# command builds its slow and fast corners.
foreach {corner factor} $scales {
  set source [open $nominal r]
  set target [open $out_dir/$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    if {[regexp {^\*(NAME_MAP|D_NET)} $line]} {
      break
    }
    puts $target $line
  }
  if {!$scaled} {
    close $source
    close $target
    cannot_run "$nominal has no *C_UNIT line in its header"
  }
  fcopy $source $target
  close $source
  close $target
  puts "fill_parasitics: $corner capacitance x $factor in $out_dir/$corner.spef"
}
puts "fill_parasitics: $def, $fills fill shapes"
