# ============================================================================
# clock_sheet.tcl : clock insertion and skew sheet of both levels
# ============================================================================
#
# Exit status: 0 the sheet is written, 2 it could not be. Each mode and
# corner is measured in a session of its own, which this script starts by
# running itself again with CLOCK_SHEET_RUN set.

set script_path [file normalize [info script]]
cd [file dirname [file dirname $script_path]]

proc cannot_run {message} {
  puts "clock_sheet: $message"
  puts "clock_sheet: FAIL (sheet not written)"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  cannot_run "$name is not set"
}

proc readable {path} {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs, set by makefiles/sheets.mk
# ----------------------------------------------------------------------------
set top          [setting CHECK_TOP]
set corners      [setting CHECK_CORNERS]
set modes        [setting SHEET_MODES]
set unit_parents [setting CHECK_UNIT_PARENTS u_core]
set hold_pattern [setting CHECK_HOLD_PATTERN {^hold[0-9]+$}]
set gate_pattern [setting SHEET_GATE_PATTERN {sg13g2_*lgcp_*}]
set out_dir      [file normalize [setting CHECK_OUT build/sheets/clock]]
set document     [setting SHEET_DOC doc/clock_report.rst]
if {[llength $modes] % 2 != 0} {
  cannot_run "SHEET_MODES is not a list of mode and constraint file pairs"
}

# ============================================================================
# One mode at one corner, in its own session
# ============================================================================
if {[info exists env(CLOCK_SHEET_RUN)]} {
  lassign $env(CLOCK_SHEET_RUN) mode corner
  set sdc [dict get $modes $mode]

  # Both levels, each with its own parasitics
  if {[catch {
    foreach lef [setting CHECK_LEFS] {
      read_lef [readable $lef]
    }
    foreach lib [setting CHECK_LIBS_$corner] {
      read_liberty [readable $lib]
    }
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog [readable $netlist]
    }
    link_design -hier $top
    foreach {instance spef} [setting CHECK_SPEF_$corner] {
      if {$instance eq "-"} {
        read_spef [readable $spef]
      } else {
        read_spef -path $instance [readable $spef]
      }
    }
    read_sdc [readable $sdc]
    set_propagated_clock [all_clocks]
  } message]} {
    cannot_run "loading the design failed: $message"
  }
  worst_slack -max

  # Parasitics
  # Every driver with a load must be annotated over its whole net, across
  # the level boundary too. A bond pad meets its I/O cell by abutment, so
  # the net between the port, the bond pad and the pad pin has no wire.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    cannot_run "no parasitic annotation summary"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially *" $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
    set wired 0
    foreach other [get_pins -quiet -of_objects $net] {
      set master [get_property [get_cells -of_objects $other] ref_name]
      if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} {
        set wired 1
      }
    }
    if {$wired} {
      lappend unannotated $name
    }
  }
  set partial [regexp -all -line {^ \S+$} [lindex [regexp -inline {partially unannotated drivers\.(.*)} $annotation] 1]]
  if {[llength $unannotated] > 0 || $partial > 0} {
    cannot_run "parasitics missing: [llength $unannotated] loaded drivers unannotated, $partial partly, such as [lrange $unannotated 0 4]"
  }

  # Master classes from the LEF
  set master_type [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set master_type [$master getName] [$master getType]
    }
  }
  proc is_block {ref} {
    expr {[dict exists $::master_type $ref] && [string match BLOCK* [dict get $::master_type $ref]]}
  }

  # Clock gates
  # Each clock pin belongs to the nearest gate in its fan-in, the one with
  # the smallest fan-out where gates are nested.
  set gate_of [dict create]
  set gate_size [dict create]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $gate_pattern"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[llength $output] != 1} {
      cannot_run "clock gate [get_full_name $gate] has [llength $output] outputs"
    }
    set loads [get_fanout -from $output -flat -endpoints_only]
    set size [llength $loads]
    set name [get_full_name $gate]
    foreach load $loads {
      set pin [get_full_name $load]
      if {![dict exists $gate_of $pin] || $size < [dict get $gate_size [dict get $gate_of $pin]]} {
        dict set gate_of $pin $name
      }
    }
    dict set gate_size $name $size
  }

  # Macro clock pins
  set macro_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {![is_block $ref]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set library_pin [get_lib_pins -quiet */$ref/[get_property $pin lib_pin_name]]
      if {$library_pin ne "" && [get_property $library_pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }

  # Arrival at the source of each clock
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {[catch {sta::get_port_pin $source} source_pin]} {
      set source_pin $source
    }
    set rise [get_property $source_pin arrival_max_rise]
    set fall [get_property $source_pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      cannot_run "no arrival at the source of [get_property $clock name]"
    }
    set source_arrival([get_property $clock name]) [list $rise $fall]
  }

  # Clock sinks
  # Insertion is the late arrival, derates included, less the clock port's
  # own arrival. Behind an inverted branch the pin rises with the falling
  # source edge.
  set sinks {}
  set unclocked 0
  set unreadable {}
  foreach {kind pins} [list flop [all_registers -clock_pins] macro $macro_pins] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {$kind eq "flop" && [is_block [get_property $cell ref_name]]} {
        continue
      }
      set clocks [lsort -unique [lmap pin_clock [get_property $pin clocks] { get_property $pin_clock name }]]
      set clocks [lsearch -all -inline -not -exact $clocks ""]
      if {[llength $clocks] == 0} {
        incr unclocked
        continue
      }
      if {[llength $clocks] > 1} {
        cannot_run "$name is reached by several clocks ([join $clocks {, }]) in mode $mode"
      }
      set clock [lindex $clocks 0]
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]
          || [string match -nocase *inf* "$rise $fall"]} {
        lappend unreadable $name
        continue
      }
      lassign $source_arrival($clock) source_rise source_fall
      set insertion [expr {$rise <= $fall ? $rise - $source_rise : $rise - $source_fall}]
      set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "-"}]
      lappend sinks [list $name $kind [get_full_name $cell] $clock $insertion $gate]
    }
  }
  if {[llength $unreadable] > 0} {
    cannot_run "no arrival at [llength $unreadable] clock pins, such as [lrange $unreadable 0 4]"
  }
  if {[llength $sinks] == 0} {
    cannot_run "no clock pin is reached by a clock in mode $mode"
  }

  # Registers around each macro
  # Capture registers are those that a macro's output pins reach, drivers
  # those that reach its other input pins, through logic and across the
  # level boundary. Only registers on the macro's own clock are counted.
  set register_sink [dict create]
  set macro_sink [dict create]
  foreach sink $sinks {
    lassign $sink name kind cell clock insertion
    if {$kind eq "flop"} {
      dict set register_sink $cell [list $clock $insertion]
    } elseif {![dict exists $macro_sink $cell] || $insertion > [lindex [dict get $macro_sink $cell] 1]} {
      dict set macro_sink $cell [list $clock $insertion]
    }
  }
  set macro_cells [dict create]
  foreach pin $macro_pins {
    set cell [get_cells -of_objects $pin]
    dict set macro_cells [get_full_name $cell] $cell
  }

  set advance {}
  dict for {name cell} $macro_cells {
    if {![dict exists $macro_sink $name]} {
      cannot_run "no clock reaches the clock pins of $name in mode $mode"
    }
    lassign [dict get $macro_sink $name] clock insertion
    set ref [get_property $cell ref_name]
    set capture [dict create]
    set driver [dict create]
    set foreign 0
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set side capture
        set ends [get_fanout -from $pin -endpoints_only -flat]
      } elseif {$direction eq "input"} {
        set library_pin [get_lib_pins -quiet */$ref/[get_property $pin lib_pin_name]]
        if {$library_pin ne "" && [get_property $library_pin is_clock]} {
          continue
        }
        set side driver
        set ends [get_fanin -to $pin -startpoints_only -flat]
      } else {
        continue
      }
      foreach end $ends {
        if {[get_property $end is_port]} {
          continue
        }
        set register [get_full_name [get_cells -of_objects $end]]
        if {![dict exists $register_sink $register]} {
          continue
        }
        lassign [dict get $register_sink $register] register_clock register_insertion
        if {$register_clock ne $clock} {
          incr foreign
          continue
        }
        dict set $side $register $register_insertion
      }
    }
    if {[dict size $capture] == 0} {
      cannot_run "the read data of $name reach no register on $clock in mode $mode"
    }
    if {[dict size $driver] == 0} {
      cannot_run "no register on $clock drives the inputs of $name in mode $mode"
    }
    set figures [list $name $clock $insertion]
    foreach side [list $capture $driver] {
      set values [dict values $side]
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      lappend figures [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}]
    }
    lappend advance [concat $figures $foreign]
  }

  # Cell area by level
  # Standard cells are LEF class CORE, less fill, decap and tap cells.
  set blocks {}
  foreach {instance spef} [setting CHECK_SPEF_$corner] {
    if {$instance ne "-"} {
      lappend blocks $instance
    }
  }
  set area [dict create]
  set lib_area [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set ref [get_property $cell ref_name]
    set type [expr {[dict exists $master_type $ref] ? [dict get $master_type $ref] : "NONE"}]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
        || [string match -nocase *fill* $ref] || [string match -nocase *decap* $ref]} {
      continue
    }
    if {![dict exists $lib_area $ref]} {
      set library_cell [get_lib_cells -quiet */$ref]
      if {$library_cell eq ""} {
        cannot_run "no Liberty cell for $ref"
      }
      dict set lib_area $ref [get_property [lindex $library_cell 0] area]
    }
    set full [get_full_name $cell]
    set level $top
    foreach block $blocks {
      if {[string match $block/* $full]} {
        set level $block
      }
    }
    set leaf [lindex [split [string map {\\ ""} $full] /] end]
    set key "$level [expr {[regexp -- $hold_pattern $leaf] ? "hold" : "other"}]"
    dict incr area "$key count"
    if {![dict exists $area $key]} {
      dict set area $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + [dict get $lib_area $ref]}]
  }

  set result [open $env(CLOCK_SHEET_RESULT) w]
  puts $result [list set sinks $sinks]
  puts $result [list set unclocked $unclocked]
  puts $result [list set area $area]
  puts $result [list set levels [concat [list $top] $blocks]]
  puts $result [list set gates [dict keys $gate_size]]
  puts $result [list set advance $advance]
  close $result
  exit 0
}

# ============================================================================
# Every mode and corner
# ============================================================================
puts "clock_sheet: $top, corners $corners, modes [dict keys $modes]"

# Every input is looked for before any session starts
foreach name {CHECK_LEFS CHECK_NETLISTS} {
  foreach path [setting $name] {
    readable $path
  }
}
foreach corner $corners {
  foreach path [setting CHECK_LIBS_$corner] {
    readable $path
  }
  foreach {instance spef} [setting CHECK_SPEF_$corner] {
    readable $spef
  }
}
foreach {mode sdc} $modes {
  readable $sdc
}
file mkdir $out_dir

set tool [info nameofexecutable]
foreach {mode sdc} $modes {
  foreach corner $corners {
    set env(CLOCK_SHEET_RUN) [list $mode $corner]
    set env(CLOCK_SHEET_RESULT) $out_dir/$mode.$corner.result.tcl
    set log $out_dir/$mode.$corner.log
    file delete -force $env(CLOCK_SHEET_RESULT)
    set status [catch {exec $tool -exit -no_init -threads 1 $script_path >& $log} message]
    if {$status != 0 || ![file exists $env(CLOCK_SHEET_RESULT)]} {
      if {![catch {open $log r} stream]} {
        set lines [split [read $stream] "\n"]
        close $stream
        foreach line [lrange $lines end-12 end] {
          puts "  $line"
        }
      }
      cannot_run "the $mode $corner session failed, see $log"
    }
    source $env(CLOCK_SHEET_RESULT)
    set result($mode,$corner) [list $sinks $unclocked $area $levels $gates $advance]
    puts "clock_sheet: $mode $corner: [llength $sinks] clock pins, $unclocked unclocked"
  }
}
unset env(CLOCK_SHEET_RUN)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A register behind no gate belongs to its unit: the first level of
# hierarchy, or the second below one of the unit parents. Synthesis writes
# flattened hierarchy with dots, the linker with slashes.
proc unit_of {cell unit_parents} {
  set parts [split [string map {\\ ""} $cell] /.]
  set parents [lrange $parts 0 end-1]
  if {[llength $parents] == 0} {
    return "(top)"
  }
  if {[lindex $parents 0] in $unit_parents && [llength $parents] >= 2} {
    return [join [lrange $parents 0 1] /]
  }
  return [lindex $parents 0]
}

proc gate_label {gate} {
  regsub {[./]u_cell$} [string map {\\ ""} $gate] {} gate
  return $gate
}

proc summary {values} {
  set sorted [lsort -real $values]
  return [list [llength $sorted] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Insertions by mode, group and corner
proc add {mode corner key insertion} {
  global collected
  lappend collected($mode,$key,$corner) $insertion
}

foreach {mode sdc} $modes {
  foreach corner $corners {
    lassign $result($mode,$corner) sinks unclocked
    foreach sink $sinks {
      lassign $sink name kind cell clock insertion gate
      if {$kind eq "macro"} {
        add $mode $corner [list macro $clock [join [split [string map {\\ ""} $cell] /.] /]] $insertion
        add $mode $corner [list all $clock "macro clock pins"] $insertion
      } elseif {$gate ne "-"} {
        add $mode $corner [list gate $clock [gate_label $gate]] $insertion
        add $mode $corner [list all $clock "registers"] $insertion
      } else {
        add $mode $corner [list unit $clock [unit_of $cell $unit_parents]] $insertion
        add $mode $corner [list all $clock "registers"] $insertion
      }
      add $mode $corner [list all $clock "every clock pin"] $insertion
    }
  }
}

# Keys of one mode and clock, in table order
proc keys_of {mode clock kinds} {
  global collected
  set keys {}
  foreach name [array names collected] {
    set parts [split $name ,]
    if {[lindex $parts 0] ne $mode} {
      continue
    }
    set key [join [lrange $parts 1 end-1] ,]
    if {[lindex $key 1] eq $clock && [lindex $key 0] in $kinds && $key ni $keys} {
      lappend keys $key
    }
  }
  set ordered {}
  set totals {registers "macro clock pins" "every clock pin"}
  foreach kind $kinds {
    foreach key [lsort -dictionary -index 2 $keys] {
      if {[lindex $key 0] eq $kind && $kind ne "all"} {
        lappend ordered $key
      }
    }
    if {$kind eq "all"} {
      foreach total $totals {
        foreach key $keys {
          if {[lindex $key 0] eq "all" && [lindex $key 2] eq $total} {
            lappend ordered $key
          }
        }
      }
    }
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Sheet
# ----------------------------------------------------------------------------
proc cell_lines {cells} {
  set lines {}
  set first 1
  foreach cell $cells {
    lappend lines [expr {$first ? "   * - " : "     - "}]$cell
    set first 0
  }
  return $lines
}

proc table_lines {intro header rows {widths ""}} {
  set lines [list $intro "" ".. list-table::" "   :header-rows: 1"]
  if {$widths ne ""} {
    lappend lines "   :widths: $widths"
  }
  lappend lines ""
  foreach row [concat [list $header] $rows] {
    lappend lines {*}[cell_lines $row]
  }
  lappend lines ""
  return $lines
}

proc heading {text mark} {
  return [list $text [string repeat $mark [string length $text]] ""]
}

# One row a key: label, sinks, then maximum and skew at each corner
proc figure_rows {mode keys {estimate ""}} {
  global collected corners
  set rows {}
  foreach key $keys {
    lassign $key kind clock name
    set totals {registers "Every register, both levels" "macro clock pins" "Every macro clock pin"
                "every clock pin" "Every clock pin, both levels"}
    set label [expr {$kind eq "gate" ? "``$name``" : $kind eq "unit" ? "``$name``, no gate" :
                     $kind eq "macro" ? "``$name``" : [dict get $totals $name]}]
    set row [list $label]
    set first 1
    foreach corner $corners {
      if {![info exists collected($mode,$key,$corner)]} {
        cannot_run "$name has no clock pins at the $corner corner in mode $mode"
      }
      lassign [summary $collected($mode,$key,$corner)] count high spread
      if {$first} {
        lappend row $count
        set first 0
      } elseif {$count != [lindex $row 1]} {
        cannot_run "$name has [lindex $row 1] clock pins at one corner and $count at $corner"
      }
      set mark [expr {$corner in $estimate && ($kind eq "macro" || $name in {"macro clock pins" "every clock pin"}) ? " (e)" : ""}]
      lappend row [format %.3f $high]$mark [format %.3f $spread]$mark
    }
    lappend rows $row
  }
  return $rows
}

set corner_labels [setting SHEET_CORNER_LABELS $corners]
set header [list Group Pins]
foreach corner $corners {
  lappend header "[string totitle $corner] max" "[string totitle $corner] skew"
}
set estimate_corners [setting SHEET_ESTIMATE_CORNERS fast]
set func_mode [lindex $modes 0]
set shift_mode [lindex $modes 2]

set lines {}
lappend lines ".. [string repeat = 76]"
lappend lines ".. clock_report.rst : clock insertion and skew of both levels"
lappend lines ".. [string repeat = 76]"
lappend lines ".. generated by scripts/clock_sheet.tcl (make doc-clock), do not edit"
lappend lines ""
set title "Herschelite-MHPP clock report"
lappend lines [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""

# Design
lappend lines {*}[heading "1. Design" =]
lappend lines "The core clock ``clk`` enters at its pad and reaches every register and macro clock\
pin of both levels through one tree, with the partition's own tree below its clock pin. The\
receiver domains run on ``ts_main_clk`` and ``ts_ens_clk`` and the SPI serial side on\
``spi_sclk``, each through a clock mux that selects ``clk`` in test mode. The figures below are\
timed flat over both levels, from each level's routed netlist and the parasitics that the\
sign-off command extracted, with clocks propagated, in the functional and scan shift modes at\
the corners [join $corner_labels {, }]."
lappend lines ""
lappend lines "Insertion is the latest arrival at a clock pin, derates included, after the\
rising edge at the clock's own pad. Skew is the spread of those arrivals within a group. The\
project's clock check judges the same figures against the specification's insertion and skew\
limits (Herschelite-MHPP M/H preprocessor, section 8)."
lappend lines ""
lappend lines "The partition is read from its own routed netlist and parasitics, so no figure\
rests on its abstract or its timing views. The macro figures are the arrival at each SRAM's clock\
pin. The clock path inside an SRAM lies in its Liberty timing arcs and is not part of them. The\
kit gives its SRAMs no fast view at the chip's fast temperature, and the fast corner reads their\
-55 °C views, so every fast-corner figure that includes a macro clock pin is an estimate, marked\
(e)."
lappend lines ""

# Functional mode, core clock
lappend lines {*}[heading "2. Core clock in functional mode" =]
set keys [keys_of $func_mode clk {gate unit all}]
lappend lines {*}[table_lines "Each clock gate's registers, the registers behind no gate by unit, and\
the whole core clock of both levels are given below in ns." $header [figure_rows $func_mode $keys $estimate_corners]]

# Functional mode, receiver and SPI domains
lappend lines {*}[heading "3. Receiver and SPI domains in functional mode" =]
set rows {}
foreach clock {ts_main_clk ts_ens_clk spi_sclk} {
  set keys [keys_of $func_mode $clock {all gate unit}]
  if {[llength $keys] == 0} {
    cannot_run "no clock pin is reached by $clock in mode $func_mode"
  }
  if {[lsearch -exact -index 2 $keys "macro clock pins"] >= 0} {
    cannot_run "$clock reaches macro clock pins in mode $func_mode"
  }
  set keys [lsearch -all -inline -not -exact -index 2 $keys registers]
  foreach row [figure_rows $func_mode $keys] key $keys {
    if {[lindex $key 0] eq "all"} {
      lset row 0 "``$clock`` domain, every register"
    }
    lappend rows $row
  }
}
lappend lines {*}[table_lines "Each domain, counted from its own clock pad, is given below in ns,\
with each clock gate's registers." $header $rows]

# Macros
lappend lines {*}[heading "4. Macro clock pins" =]
set keys [keys_of $func_mode clk {macro}]
if {[llength $keys] == 0} {
  cannot_run "no macro clock pin is reached by clk in mode $func_mode"
}
lappend lines {*}[table_lines "The clock pins of each SRAM, by instance over both levels, are given\
below in ns in functional mode. A single-port SRAM has two clock pins (``A_CLK``\
and ``A_BIST_CLK``) and a dual-port one four, with ``B_CLK`` and ``B_BIST_CLK``." $header \
  [figure_rows $func_mode $keys $estimate_corners]]

# Macro clock advance
# The registers around a macro follow from the netlist alone, so every
# corner must find the same ones.
lappend lines {*}[heading "5. Macro clock advance" =]
lappend lines "Each SRAM's clock pins are tapped from the tree ahead of the registers\
around it. The frame-store macros lead the registers that capture their read data, which gives\
their read more of the period, and the other macros lead for hold at their inputs. A macro's\
capture registers are the ``clk`` registers that its read-data pins reach, and its driving\
registers those that reach its other input pins. The advance is measured as the insertion of\
the earliest capture register less the latest insertion at the macro's own clock pins, so a\
positive advance means that the macro is clocked first."
lappend lines ""
set corner_label [dict create]
foreach corner $corners label $corner_labels {
  dict set corner_label $corner $label
}
set advance_header [list Macro "Clock pin" "Capture registers" "Capture earliest" "Capture mean" \
  "Driving registers" "Driver earliest" "Driver mean" Advance]
set register_counts {}
set foreign_counts {}
foreach corner $corners {
  set advance [lindex $result($func_mode,$corner) 5]
  if {[llength $advance] == 0} {
    cannot_run "no macro advance measured at the $corner corner in mode $func_mode"
  }
  set mark [expr {$corner in $estimate_corners ? " (e)" : ""}]
  set rows {}
  set counts {}
  foreach figures [lsort -dictionary -index 0 $advance] {
    lassign $figures name clock insertion capture_count capture_earliest capture_mean \
      driver_count driver_earliest driver_mean foreign
    if {$clock ne "clk"} {
      cannot_run "$name is clocked by $clock in mode $func_mode"
    }
    lappend counts [list $name $capture_count $driver_count]
    lappend foreign_counts $foreign
    lappend rows [list "``[join [split [string map {\\ ""} $name] /.] /]``" [format %.3f $insertion]$mark \
      $capture_count [format %.3f $capture_earliest] [format %.3f $capture_mean] \
      $driver_count [format %.3f $driver_earliest] [format %.3f $driver_mean] \
      [format %.3f [expr {$capture_earliest - $insertion}]]$mark]
  }
  if {$register_counts eq ""} {
    set register_counts $counts
  } elseif {$counts ne $register_counts} {
    cannot_run "the macros' capture or driving registers differ at the $corner corner"
  }
  lappend lines {*}[table_lines "At the [dict get $corner_label $corner] corner, the insertion of each\
macro and of the registers around it is given below in ns, with the number of registers on each\
side." $advance_header $rows]
}

set rows {}
foreach corner $corners {
  set mark [expr {$corner in $estimate_corners ? " (e)" : ""}]
  foreach total {registers "macro clock pins" "every clock pin"} {
    if {![info exists collected($func_mode,[list all clk $total],$corner)]} {
      cannot_run "no $total on clk at the $corner corner in mode $func_mode"
    }
  }
  set registers [lsort -real $collected($func_mode,[list all clk registers],$corner)]
  set macros [lsort -real $collected($func_mode,[list all clk "macro clock pins"],$corner)]
  set every [lsort -real $collected($func_mode,[list all clk "every clock pin"],$corner)]
  lappend rows [list [dict get $corner_label $corner] [format %.3f [lindex $registers 0]] \
    [format %.3f [lindex $macros 0]]$mark [format %.3f [lindex $every end]] \
    [format %.3f [expr {[lindex $registers end] - [lindex $registers 0]}]] \
    [format %.3f [expr {[lindex $every end] - [lindex $every 0]}]]$mark]
}
lappend lines {*}[table_lines "The skew of the core clock over both levels in functional mode is\
given below in ns, over the registers alone and with the macro clock pins." \
  [list Corner "Earliest register" "Earliest macro clock pin" "Latest clock pin" \
     "Skew, registers" "Skew, with macro clock pins"] $rows]

# Shift
lappend lines {*}[heading "6. Whole chip in scan shift" =]
set keys [keys_of $shift_mode clk {all}]
lappend lines {*}[table_lines "In scan shift every clock pin of both levels runs on ``clk``, as the\
table below gives in ns." $header [figure_rows $shift_mode $keys $estimate_corners]]
set other_clocks {}
foreach corner $corners {
  foreach sink [lindex $result($shift_mode,$corner) 0] {
    if {[lindex $sink 3] ne "clk" && [lindex $sink 3] ni $other_clocks} {
      lappend other_clocks [lindex $sink 3]
    }
  }
}
if {[llength $other_clocks] > 0} {
  cannot_run "clock pins on [join $other_clocks {, }] in mode $shift_mode"
}

# Hold buffers
# The netlist is the same at every corner and mode, so one session's count
# serves, and the others must agree with it.
lappend lines {*}[heading "7. Hold buffers" =]
lassign $result($func_mode,[lindex $corners 0]) - - area levels
foreach key [array names result] {
  if {[lindex $result($key) 2] ne $area} {
    cannot_run "the cell areas differ between sessions ($key)"
  }
}
set rows {}
set hold_total 0.0
set cell_total 0.0
set hold_count 0
foreach level $levels {
  set hold [expr {[dict exists $area "$level hold"] ? [dict get $area "$level hold"] : 0.0}]
  set other [expr {[dict exists $area "$level other"] ? [dict get $area "$level other"] : 0.0}]
  set count [expr {[dict exists $area "$level hold count"] ? [dict get $area "$level hold count"] : 0}]
  set cells [expr {$hold + $other}]
  if {$cells <= 0.0} {
    cannot_run "no standard cells counted in $level"
  }
  lappend rows [list "``$level``" $count [format %.1f $hold] [format %.1f $cells] [format %.2f [expr {100.0 * $hold / $cells}]]]
  set hold_total [expr {$hold_total + $hold}]
  set cell_total [expr {$cell_total + $cells}]
  incr hold_count $count
}
lappend rows [list "Both levels" $hold_count [format %.1f $hold_total] [format %.1f $cell_total] \
  [format %.2f [expr {100.0 * $hold_total / $cell_total}]]]
lappend lines {*}[table_lines "Hold buffers are the cells that timing repair inserts for hold, named\
by the pattern ``$hold_pattern``. Their share of the standard-cell area, without fill, decap and\
tap cells, is given below." [list Level Cells "Hold area (um2)" "Cell area (um2)" "Share (%)"] $rows]

# Notes
lappend lines {*}[heading "8. Notes" =]
set shown {}
foreach name [array names collected $func_mode,*] {
  set key [join [lrange [split $name ,] 1 end-1] ,]
  if {[lindex $key 0] eq "gate"} {
    lappend shown [lindex $key 2]
  }
}
set gates [lindex $result($func_mode,[lindex $corners 0]) 4]
set idle {}
foreach gate $gates {
  if {[gate_label $gate] ni $shown} {
    lappend idle "``[gate_label $gate]``"
  }
}
if {[llength $idle] == 0} {
  lappend lines "- Each of the layout's [llength $gates] clock gates drives clock pins in mode $func_mode\
and is listed in section 2 or 3."
} else {
  lappend lines "- Of the layout's [llength $gates] clock gates, these drive no clock pin in mode\
$func_mode and are not listed: [join $idle {, }]."
}
set foreign [tcl::mathfunc::max {*}$foreign_counts]
if {$foreign > 0} {
  lappend lines "- Up to $foreign registers on other clocks meet a macro's pins. They are left out of\
section 5."
}
foreach {mode sdc} $modes {
  set counts {}
  foreach corner $corners {
    lappend counts [lindex $result($mode,$corner) 1]
  }
  set counts [lsort -unique $counts]
  if {$counts ne "0"} {
    lappend lines "- In mode $mode, [join $counts { or }] register clock pins are reached by no clock\
and are left out."
  }
}
lappend lines "- Constraints: [join [lmap {mode sdc} $modes { string cat "``$sdc``" " ($mode)" }] {, }]."
lappend lines ""

set stream [open $document w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "clock_sheet: wrote $document"
exit 0
