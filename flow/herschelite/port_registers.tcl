# ==============================================================================
# port_registers.tcl : irq and status output registers beside their pads
# ==============================================================================

# irq and status are timed against clk at their pins with a 1.0 ns board
# setup, which leaves about 0.6 ns at 100 MHz. Placed among the register
# file, the irq register drove 2 mm of wire to its pad, and the fill's
# coupling on it took 0.39 ns. Each output register, with any buffers
# between it and its pad, is moved to the core edge beside the pad, so
# that the logic in front of the register takes the distance within its
# whole period.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set edge_um 10.0

foreach port {irq status} {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    utl::error FLW 812 "$port reaches no pad."
  }

  # The chain from the pad back to the first register, through buffers and
  # inverters. The register's other loads, such as the next scan flop, keep
  # their places and take the longer wire.
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  set register ""
  while {$register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 813 "$port: the pad's input has no driver."
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      set register $driver
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 813 "$port: the pad's input is driven by $master."
    }
  }

  # Nearest point of the core edge to the pad's centre
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {round($edge_um * [$block getDefUnits])}]
  set x [expr {min(max($x, [$core xMin] + $edge), [$core xMax] - $edge)}]
  set y [expr {min(max($y, [$core yMin] + $edge), [$core yMax] - $edge)}]
  lassign [$register getLocation] old_x old_y
  foreach inst [concat [list $register] $chain] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 814 [format "%s: %s and %d buffers moved %.0f um to the core edge beside %s." $port \
    [$register getName] [llength $chain] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDefUnits])}] \
    [$pad getName]]
}
