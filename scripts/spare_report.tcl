# ==============================================================================
# spare_report.tcl : spare cells and the clock leaves near them
# ==============================================================================

# Run through the flow's run target with LAYOUT_STAGE and SPARE_REPORT set.
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set fanout_limit 8
set report [open $::env(SPARE_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Where a clock net starts: the first driver up the tree that is no buffer
# or inverter, such as the clock pad, a clock gate or a clock mux
proc tree_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set output [driver $net]
    if {$output eq ""} {
      return [$net getName]
    }
    set inst [$output getInst]
    if {![repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set kinds [dict create]
set clusters [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  dict incr kinds [[$inst getMaster] getName]
  regsub {_[a-z0-9]+_[0-9]+$} $name {} cluster
  dict lappend clusters $cluster [centre $inst]
  if {[[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
  }
}
if {[dict size $kinds] == 0} {
  utl::error FLW 795 "No spare cells in $::env(LAYOUT_STAGE)."
}
puts $report "Spare cells of $::env(LAYOUT_STAGE)"
dict for {master count} $kinds {
  puts $report [format "  %-16s %4d" $master $count]
}
puts $report [format "  %-16s %4d" total [tcl::mathop::+ {*}[dict values $kinds]]]
puts $report "\nClusters, centre in um"
dict for {cluster points} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
  puts $report [format "  %-28s %3d cells  %7.1f %7.1f" $cluster [llength $points] $x $y]
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# A leaf is a net that a buffer or inverter drives and that reaches a
# register's clock pin. Its loads count against the fanout limit.
set leaves {}
set loads_of [dict create]
set leaf_of_register [dict create]
foreach net [$block getNets] {
  set output [driver $net]
  if {$output eq "" || ![repeater [$output getInst]]} {
    continue
  }
  set loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lappend leaves $net
  dict set loads_of $net $loads
  foreach register $registers {
    dict set leaf_of_register $register $net
  }
}
set histogram [dict create]
foreach net $leaves {
  dict incr histogram [dict get $loads_of $net]
}
puts $report "\nClock leaves by load, fanout limit $fanout_limit"
foreach loads [lsort -integer [dict keys $histogram]] {
  puts $report [format "  %2d loads  %5d leaves" $loads [dict get $histogram $loads]]
}
set open_leaves {}
foreach net $leaves {
  if {[dict get $loads_of $net] < $fanout_limit} {
    lappend open_leaves $net
  }
}
puts $report [format "  %d of %d leaves can take another load" [llength $open_leaves] [llength $leaves]]

# ------------------------------------------------------------------------------
# Nearest leaf for each spare flip-flop
# ------------------------------------------------------------------------------
# The clock that a change would give a spare flip-flop is taken as that of
# the nearest register of the design, and the nearest leaf of the same tree
# that can take one more load is found.
set root_of [dict create]
foreach net $open_leaves {
  dict set root_of $net [tree_root $net]
}
set register_centre [dict create]
foreach register [dict keys $leaf_of_register] {
  dict set register_centre $register [centre $register]
}
puts $report "\nSpare flip-flops: nearest register's tree, nearest leaf of it with a free load, distance in um"
set distances {}
foreach spare $spare_flops {
  set here [centre $spare]
  set nearest ""
  dict for {register point} $register_centre {
    set far [distance $here $point]
    if {$nearest eq "" || $far < $nearest_far} {
      set nearest [dict get $leaf_of_register $register]
      set nearest_far $far
    }
  }
  set root [tree_root $nearest]
  set best ""
  foreach net $open_leaves {
    if {[dict get $root_of $net] ne $root} {
      continue
    }
    set far [distance $here [centre [[driver $net] getInst]]]
    if {$best eq "" || $far < $best_far} {
      set best $net
      set best_far $far
    }
  }
  if {$best eq ""} {
    puts $report [format "  %-30s %-36s none" [$spare getName] $root]
    continue
  }
  lappend distances [expr {$best_far / double($dbu)}]
  puts $report [format "  %-30s %-36s %-36s %d loads %7.1f" [$spare getName] $root \
    [[[driver $best] getInst] getName] [dict get $loads_of $best] [expr {$best_far / double($dbu)}]]
}
set distances [lsort -real $distances]
if {[llength $distances]} {
  puts $report [format "  %d of %d with a leaf; distance median %.1f um, largest %.1f um" \
    [llength $distances] [llength $spare_flops] [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances end]]
}
close $report
