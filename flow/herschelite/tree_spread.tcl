# ==============================================================================
# tree_spread.tcl : spread of the whole clock tree, both levels, bounded
# ==============================================================================

# Sourced by the tree step (post_cts.tcl, placement estimates) and by the
# global-route hook (store_lead.tcl, global-route estimates). Every clock pin
# of clk counts: the top's registers and SRAM clock pins, and the partition's
# registers and SRAM clock pins, which stand at the partition's clock pin
# plus its own earliest and latest insertion. Those two figures are measured
# in a session of their own on the partition's routed layout and parasitics
# with its own constraints, derates included, since its timing view gives a
# tree latency without the derates.
#
# Where the spread exceeds its target, the partition's branch is moved
# later by a stage in front of its branch buffer, if its earliest pin lies
# before every top pin, and then each branch whose latest pin lies beyond
# the target is fed through a buffer of its own from an earlier tree net: a
# clock gate by its clock input, a branch behind no gate by its leaf buffer.
# A move may not shift any other pin by more than 40 ps, nor make the
# tree's latest pin later or its earliest earlier, and it goes no earlier
# than the target needs. The branches that clock a frame-store macro's
# capture registers keep their place, since the macro's lead over them is
# trimmed on its own.
#
# spread_bound ESTIMATE WINDOW MARGIN aims at WINDOW less MARGIN and returns
# the spread that it leaves, in ns.

set ::spread_buffers  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::spread_stages   [concat $::spread_buffers {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set ::spread_reach_um 1500.0

# ------------------------------------------------------------------------------
# Partition insertion from its own layout
# ------------------------------------------------------------------------------
proc partition_insertion {} {
  set out [file join $::env(RESULTS_DIR) partition_clock.txt]
  file delete -force $out
  set ::env(PARTITION_CLOCK_OUT) $out
  if {[catch {exec [info nameofexecutable] -exit -no_init \
                $::env(PROJECT_ROOT)/flow/herschelite/partition_clock.tcl \
                >& [file join $::env(LOG_DIR) partition_clock.log]} message]
      || ![file exists $out]} {
    utl::error FLW 830 "The partition's clock insertion could not be measured: $message"
  }
  set stream [open $out r]
  set line [string trim [read $stream]]
  close $stream
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]]
      || ![string is double -strict [lindex $line 1]]} {
    utl::error FLW 831 "The partition's clock insertion reads '$line'."
  }
  return $line
}

# ------------------------------------------------------------------------------
# Sinks and the branch each stands on
# ------------------------------------------------------------------------------
proc spread_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc spread_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The cell whose clock input moves a sink's branch: the clock gate above the
# sink, through buffers, or else the buffer that drives the sink's net.
proc spread_head {net} {
  set leaf [spread_driver $net]
  if {$leaf eq ""} {
    return ""
  }
  set cursor [$leaf getInst]
  while {[spread_is_tree_cell $cursor]} {
    set above [[$cursor findITerm A] getNet]
    if {$above eq "NULL"} {
      return ""
    }
    set driver [spread_driver $above]
    if {$driver eq ""} {
      break
    }
    set cursor [$driver getInst]
  }
  if {[string match *lgcp* [[$cursor getMaster] getName]]} {
    return [list $cursor CLK]
  }
  set inst [$leaf getInst]
  if {[spread_is_tree_cell $inst]} {
    return [list $inst A]
  }
  return ""
}

# A pin is on the core clock if the tree above it, through buffers, delay
# cells and clock gates, starts at a pad. The receiver and SPI clocks come
# through a clock mux that selects clk only in test mode, and their pins are
# left out, as in the functional mode that the limit is judged in.
proc spread_on_core_clock {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [spread_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      return 1
    }
    if {[spread_is_tree_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Sinks as {arrival name head}; the partition gives two, earliest and latest.
proc spread_sinks {partition_pin insertion} {
  set block [ord::get_db_block]
  set sinks {}
  set partition_name [get_full_name [get_cells -of_objects $partition_pin]]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {$cell_name eq $partition_name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 832 "No clock arrival at [get_full_name $pin]."
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if {![spread_on_core_clock [$iterm getNet]]} {
      continue
    }
    set head [spread_head [$iterm getNet]]
    lappend sinks [list $arrival [get_full_name $pin] $head]
  }
  set arrival [get_property $partition_pin arrival_max_rise]
  set branch [spread_head [[$block findITerm [get_full_name $partition_pin]] getNet]]
  lassign $insertion early late
  lappend sinks [list [expr {$arrival + $early}] "[get_full_name $partition_pin] (earliest)" partition]
  lappend sinks [list [expr {$arrival + $late}] "[get_full_name $partition_pin] (latest)" partition]
  return $sinks
}

# ------------------------------------------------------------------------------
# Tree nets a head may be fed from
# ------------------------------------------------------------------------------
# A candidate is a net of the tree under the same gating as the head's own
# clock input, driven by a buffer of the tree, with a load to spare under
# the kit's fanout limit (six loads at most, as for the macro taps). The
# nets above the head come first, then those near it.
proc spread_clock_source {net} {
  while {1} {
    set driver [spread_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![spread_is_tree_cell $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc spread_candidates {head_inst input_net reach} {
  set block [ord::get_db_block]
  set source [spread_clock_source $input_net]
  set found {}
  # Above, through buffers
  set net $input_net
  for {set level 0} {$level < 10} {incr level} {
    set driver [spread_driver $net]
    if {$driver eq "" || ![spread_is_tree_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getITerms]] - 1 <= $::tap_loads_most && ![$net isDoNotTouch]} {
      lappend found $net
    }
  }
  # Near
  lassign [$head_inst getLocation] x y
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $reach} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net isDoNotTouch] || [llength [$net getITerms]] - 1 > $::tap_loads_most} {
      continue
    }
    if {$net ni $found && $net ne $input_net && [spread_clock_source $net] eq $source} {
      lappend found $net
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
proc spread_net_arrival {net} {
  set driver [spread_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set pin [get_pins -quiet "[get_full_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Whole-tree window over the sinks, as {earliest latest}, each {arrival name}.
# The sink pins are held in ::spread_pins and the partition's in
# ::spread_partition, so that a trial reads every pin again.
proc spread_state {} {
  set first ""
  set last ""
  foreach {pin name} $::spread_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < [lindex $first 0]} {
      set first [list $arrival $name]
    }
    if {$last eq "" || $arrival > [lindex $last 0]} {
      set last [list $arrival $name]
    }
  }
  lassign $::spread_partition pin early late
  set arrival [get_property $pin arrival_max_rise]
  foreach {offset label} [list $early earliest $late latest] {
    set value [expr {$arrival + $offset}]
    set name "[get_full_name $pin] ($label)"
    if {$value < [lindex $first 0]} {
      set first [list $value $name]
    }
    if {$value > [lindex $last 0]} {
      set last [list $value $name]
    }
  }
  return [list $first $last]
}

proc spread_of {state} {
  return [expr {[lindex $state 1 0] - [lindex $state 0 0]}]
}

# Arrivals of every sink pin, in the order of ::spread_pins
proc spread_snapshot {} {
  set arrivals {}
  foreach {pin name} $::spread_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# A move may shift only its own branch: any other pin that it shifts by
# more than 40 ps, the partition's clock pin included, refuses it. Taking a
# branch off a net speeds that net's other loads by up to about 30 ps.
set ::spread_tolerance 0.04
proc spread_disturbs {before own partition_before} {
  foreach {pin name} $::spread_pins arrival $before {
    if {![dict exists $own $name]
        && abs([get_property $pin arrival_max_rise] - $arrival) > $::spread_tolerance} {
      return 1
    }
  }
  if {$partition_before ne ""
      && abs([get_property [lindex $::spread_partition 0] arrival_max_rise] - $partition_before) > $::spread_tolerance} {
    return 1
  }
  return 0
}

# Earliest and latest arrival over some pins
proc spread_range {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

# Feeds a head through a new buffer of its own that stands beside the
# driver of a tree net above the head or near it, so that the tree net takes
# one short load and only the head's branch moves. Each net and buffer size
# is tried; a trial counts only if no other pin moves by more than the
# tolerance, the tree's latest pin comes no later and its earliest no
# earlier than the floor. Among trials that bring the head's latest pin to
# the goal, the smallest move is kept, else the nearest to the goal. The
# buffer is taken out again if no trial helps. Returns the head's range.
proc spread_pull {estimate head pins floor goal} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $head inst pin_name
  set input [$inst findITerm $pin_name]
  set start [$input getNet]
  set state [spread_state]
  set tree_last [lindex $state 1 0]
  set before [spread_snapshot]
  set partition_before [get_property [lindex $::spread_partition 0] arrival_max_rise]
  set own [dict create]
  foreach pin $pins {
    dict set own [get_full_name $pin] 1
  }
  lassign [spread_range $pins] low high

  # Only a net that its driver reaches before the head's own input can lie
  # above the head, never behind it.
  set reach [expr {round($::spread_reach_um * $dbu)}]
  set start_arrival [spread_net_arrival $start]
  set candidates {}
  foreach net [spread_candidates $inst $start $reach] {
    set arrival [spread_net_arrival $net]
    if {$arrival ne "" && $arrival < $start_arrival} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    utl::info FLW 839 "[$inst getName]: no tree net above it to feed it from."
    return [list $low $high]
  }

  lassign [$inst getLocation] x y
  set head_pin [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
  set buffer [insert_buffer -load_pins $head_pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_spread -net_name clk_spread]
  set buffer [$block findInst [get_full_name $buffer]]
  set buffer_input [$buffer findITerm A]
  set best [list "" "" $high]
  foreach net $candidates {
    set driver [spread_driver $net]
    lassign [[$driver getInst] getLocation] dx dy
    $buffer setLocation $dx $dy
    $buffer_input disconnect
    $buffer_input connect $net
    foreach size $::spread_buffers {
      replace_cell [$buffer getName] $size
      estimate_parasitics $estimate
      set trial [spread_state]
      if {[lindex $trial 0 0] < $floor - 1e-4 || [lindex $trial 1 0] > $tree_last + 0.001
          || [spread_disturbs $before $own $partition_before]} {
        continue
      }
      lassign [spread_range $pins] new_low new_high
      if {$new_low < $floor - 1e-4 || $new_high > $high - 0.005} {
        continue
      }
      set old_high [lindex $best 2]
      if {($new_high <= $goal && ($old_high > $goal || $new_high > $old_high))
          || ($new_high > $goal && $new_high < $old_high)} {
        set best [list $net $size $new_high]
      }
    }
  }
  lassign $best net size
  if {$net eq ""} {
    $buffer_input disconnect
    $buffer_input connect $start
    remove_buffers [list [$buffer getName]]
    estimate_parasitics $estimate
    utl::info FLW 839 [format "%s: %d tree nets tried, none helps." [$inst getName] [llength $candidates]]
  } else {
    set driver [spread_driver $net]
    lassign [[$driver getInst] getLocation] dx dy
    $buffer setLocation $dx $dy
    $buffer_input disconnect
    $buffer_input connect $net
    replace_cell [$buffer getName] $size
    estimate_parasitics $estimate
    utl::info FLW 839 [format "%s: fed by %s (%s) from %s, %d tree nets tried." [$inst getName] \
      [$buffer getName] $size [$net getName] [llength $candidates]]
  }
  return [spread_range $pins]
}

# Moves the partition later by a stage in front of its branch buffer, a
# buffer or a delay cell, whichever brings its earliest pin nearest below
# the goal. The stage is taken out again if none comes later without
# moving any other pin.
proc spread_push_partition {estimate partition_pin insertion goal} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set branch [[spread_driver [[$block findITerm [get_full_name $partition_pin]] getNet]] getInst]
  set early [lindex $insertion 0]
  set start [expr {[get_property $partition_pin arrival_max_rise] + $early}]
  set before [spread_snapshot]
  set feed [[$branch findITerm A] getNet]
  set held [$feed isDoNotTouch]
  unset_dont_touch [get_cells [$branch getName]]
  if {$held} {
    unset_dont_touch [get_nets [$feed getName]]
  }
  lassign [$branch getLocation] x y
  set stage [insert_buffer -load_pins [get_pins [get_full_name [get_cells [$branch getName]]]/A] \
    -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_partition_stage -net_name clk_partition_stage]
  set stage [$block findInst [get_full_name $stage]]
  set best [list "" $start]
  foreach size $::spread_stages {
    replace_cell [$stage getName] $size
    estimate_parasitics $estimate
    if {[spread_disturbs $before {} ""]} {
      continue
    }
    set new [expr {[get_property $partition_pin arrival_max_rise] + $early}]
    set old [lindex $best 1]
    if {$new > $start && (($new <= $goal && ($old > $goal || $new > $old)) || ($new > $goal && $new < $old))} {
      set best [list $size $new]
    }
  }
  lassign $best size arrival
  if {$size eq ""} {
    remove_buffers [list [$stage getName]]
  } else {
    replace_cell [$stage getName] $size
    set_dont_touch [get_cells [$stage getName]]
  }
  estimate_parasitics $estimate
  set_dont_touch [get_cells [$branch getName]]
  if {$held} {
    set_dont_touch [get_nets [$feed getName]]
  }
  return $arrival
}

# ------------------------------------------------------------------------------
# The bound
# ------------------------------------------------------------------------------
proc spread_bound {estimate window margin} {
  set block [ord::get_db_block]
  estimate_parasitics $estimate
  set partition_pin ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set partition_pin [get_pins [get_full_name [get_cells [$inst getName]]]/clk]
    }
  }
  if {$partition_pin eq ""} {
    utl::error FLW 833 "No partition clock pin found."
  }
  if {![info exists ::partition_insertion]} {
    set ::partition_insertion [partition_insertion]
  }
  set insertion $::partition_insertion
  utl::info FLW 834 [format "Partition insertion from its clock pin: %.3f to %.3f ns." {*}$insertion]

  # Sink pins and the head that moves each
  set sinks [spread_sinks $partition_pin $insertion]
  set ::spread_pins {}
  set head_of [dict create]
  foreach sink $sinks {
    lassign $sink arrival name head
    if {$head eq "partition"} {
      continue
    }
    lappend ::spread_pins [get_pins $name] $name
    dict set head_of $name $head
  }
  set ::spread_partition [concat [list $partition_pin] $insertion]
  set state [spread_state]
  set target [expr {$window - $margin}]
  utl::info FLW 835 [format "Clock spread %.3f ns over %d pins: earliest %.3f ns at %s, latest %.3f ns at %s." \
    [spread_of $state] [llength $sinks] {*}[lindex $state 0] {*}[lindex $state 1]]

  # The partition's earliest pin leads every top pin: its branch goes later,
  # up to the top's earliest.
  if {[spread_of $state] > $target && [string match *(earliest) [lindex $state 0 1]]} {
    set top_first ""
    foreach {pin name} $::spread_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$top_first eq "" || $arrival < $top_first} {
        set top_first $arrival
      }
    }
    set arrival [spread_push_partition $estimate $partition_pin $insertion $top_first]
    utl::info FLW 836 [format "Partition branch moved: its earliest pin at %.3f ns, the top's earliest at %.3f ns." \
      $arrival $top_first]
    set state [spread_state]
  }

  # Each branch whose latest pin lies beyond the target is fed earlier,
  # latest first.
  set floor [lindex $state 0 0]
  set goal [expr {$floor + $target}]
  set pins_of [dict create]
  foreach {pin name} $::spread_pins {
    set head [dict get $head_of $name]
    if {$head ne ""} {
      dict lappend pins_of $head $pin
    }
  }
  # A branch that clocks a frame-store macro's capture registers keeps its
  # place, since the macro's clock lead over them is trimmed on its own.
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end]] {
          if {[get_property $clock_pin is_clock]} {
            dict set held [get_full_name $clock_pin] 1
          }
        }
      }
    }
  }
  set late {}
  dict for {head pins} $pins_of {
    set holds 0
    foreach pin $pins {
      if {[dict exists $held [get_full_name $pin]]} {
        set holds 1
      }
    }
    if {$holds} {
      continue
    }
    set high [lindex [spread_range $pins] 1]
    if {$high > $goal} {
      lappend late [list $high $head]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry high head
    lassign [spread_pull $estimate $head [dict get $pins_of $head] $floor $goal] low new_high
    set state [spread_state]
    utl::info FLW 837 [format "%s/%s: latest pin %.3f ns, was %.3f; spread %.3f ns." \
      [[lindex $head 0] getName] [lindex $head 1] $new_high $high [spread_of $state]]
  }

  set spread [spread_of $state]
  utl::info FLW 838 [format "Clock spread %.3f ns (target %.3f): earliest %.3f ns at %s, latest %.3f ns at %s." \
    $spread $target {*}[lindex $state 0] {*}[lindex $state 1]]
  return $spread
}
