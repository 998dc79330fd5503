# ==============================================================================
# spare_cells.tcl : spare gates and flip-flops for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Reserve
# ------------------------------------------------------------------------------
# The reserve is 1% of the cells. Each unit gets one cluster for every
# 1,200 of its cells, which is 1% at twelve spares a cluster, and at least
# one. The SPI register file gets a larger cluster of its own, enough for a
# new register bit with reset and read-back and a polarity option on an
# output.
set spare_share 0.01
set unit_cluster {
  sg13g2_inv_1   2
  sg13g2_nand2_1 2
  sg13g2_nor2_1  2
  sg13g2_and2_1  1
  sg13g2_or2_1   1
  sg13g2_xor2_1  1
  sg13g2_mux2_1  1
  sg13g2_dfrbp_1 2
}
set register_cluster {
  sg13g2_inv_1   4
  sg13g2_nand2_1 2
  sg13g2_nor2_1  2
  sg13g2_and2_1  2
  sg13g2_or2_1   2
  sg13g2_xor2_1  2
  sg13g2_mux2_1  2
  sg13g2_dfrbp_1 3
}
set cells_per_cluster [expr {[tcl::mathop::+ {*}[dict values $unit_cluster]] / $spare_share}]
set register_unit  spi_port
set register_cells {*u_registers.*}

# The kit's fanout limit of 8 holds for tie cells as well, so each tie
# cell feeds eight spare inputs at most. Hooks run inside a procedure, so
# what the procedures below read is kept in a global array.
set ::spare(tie_fanout) 8
set ::spare(tied_high)  {RESET_B}
set ::spare(row_length) [expr {round(30.0 * $dbu)}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Centres of the placed standard cells of a unit, by name. Cells that the
# flow made or swapped for a unit's cells (scan flops, buffers) keep the
# unit's name but not its module, so the names decide.
proc unit_points {prefix pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![string match $pattern $name]
        || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Splits points into groups of about equal size, each cut across the
# longer side of the group's spread
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($first) / $count)}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $first] \
                 [split_points [lrange $points $cut end] [expr {$count - $first}]]]
}

# The cell of a group nearest its mean, so that a cluster never starts on
# a macro or in a channel that the unit does not use
proc anchor {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# One cluster: cells side by side in rows from the anchor, every input on
# a tie net, gates and ties held, flip-flops left free
proc place_cluster {name contents anchor} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_length $::spare(row_length)
  set tie_fanout $::spare(tie_fanout)
  lassign $anchor anchor_x anchor_y
  set start_x [expr {[$core xMin] + ($anchor_x - [$core xMin]) / $site_width * $site_width}]
  set start_x [expr {min($start_x, [$core xMax] - $row_length)}]
  set y [expr {[$core yMin] + ($anchor_y - [$core yMin]) / $row_height * $row_height}]
  set y [expr {min($y, [$core yMax] - 8 * $row_height)}]
  set x $start_x

  set low_pins {}
  set high_pins {}
  set spares {}
  foreach {master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 781 "Spare cell $master_name is not in the libraries."
    }
    regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      if {$x + [$master getWidth] > $start_x + $row_length} {
        set x $start_x
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] in $::spare(tied_high)} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      lappend spares $inst
    }
  }

  # Tie cells in the row above the cluster. A tie net is named apart from
  # its tie cell, because the netlist reader of sign-off refuses a cell and
  # a net of one name.
  set x $start_x
  set y [expr {$y + $row_height}]
  foreach {master_name level pins} [list sg13g2_tielo low $low_pins sg13g2_tiehi high $high_pins] {
    set master [$db findMaster $master_name]
    regsub {^sg13g2_} $master_name {} kind
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $master ${name}_${kind}_$index]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend spares $tie
    }
  }
  foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $spares
}

# ------------------------------------------------------------------------------
# Units and their clusters
# ------------------------------------------------------------------------------
# Units are the modules kept whole by synthesis. A module that synthesis
# made twice carries a suffix ($1).
set clusters {}
set found_units {}
foreach module_inst [$block getModInsts] {
  regsub {\$[0-9]+$} [[$module_inst getMaster] getName] {} unit
  if {$unit ni $::env(SYNTH_UNITS)} {
    continue
  }
  lappend found_units $unit
  regsub {^.*[./]u_} [$module_inst getName] {} label
  set prefix [$module_inst getHierarchicalName]/
  set points [unit_points $prefix *]
  if {[llength $points] == 0} {
    utl::error FLW 782 "Unit [$module_inst getName] has no placed cells."
  }
  set count [expr {max(1, round([llength $points] / double($cells_per_cluster)))}]
  set index 0
  foreach group [split_points $points $count] {
    lappend clusters spare_${label}_$index $unit_cluster [anchor $group]
    incr index
  }
  utl::info FLW 783 [format "%s (%s): %d cells, spare clusters %d." \
    [$module_inst getName] $unit [llength $points] $count]

  if {$unit eq $register_unit} {
    set points [unit_points $prefix $register_cells]
    if {[llength $points] == 0} {
      utl::error FLW 784 "No cells of [$module_inst getName] match $register_cells."
    }
    lappend clusters spare_${label}_registers_0 $register_cluster [anchor $points]
  }
}
foreach unit $::env(SYNTH_UNITS) {
  if {$unit ni $found_units} {
    utl::error FLW 785 "Unit $unit is not a module of the placed design."
  }
}

# ------------------------------------------------------------------------------
# Placement and ties
# ------------------------------------------------------------------------------
set gates 0
set flops 0
set ties 0
foreach {name contents anchor} $clusters {
  foreach inst [place_cluster $name $contents $anchor] {
    set master [$inst getMaster]
    if {[$master isSequential]} {
      incr flops
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    } else {
      incr gates
    }
  }
}
global_connect
utl::info FLW 786 [format "Spare cells: %d gates, %d flip-flops and %d tie cells in %d clusters." \
  $gates $flops $ties [expr {[llength $clusters] / 3}]]
