# ==============================================================================
# gate_place.tcl : clock gates placed among their registers
# ==============================================================================

# Each clock gate is moved to the centre of the registers that it clocks,
# so that the gated branch stays short and the ungated tree carries the
# distance. Runs after global placement, and detailed placement then finds
# the nearest legal site.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set moved 0
set total_um 0.0
set largest_um 0.0
set largest_gate ""
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net == "NULL"} {
    continue
  }

  # Registers behind the gate, through any buffers on its net
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  set nets [list $gated_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set next [[$load findITerm X] getNet]
        if {$next != "NULL"} {
          lappend nets $next
        }
        continue
      }
      set box [$load getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }

  # Gate centred on the registers' centre
  set box [$gate getBBox]
  set x [expr {round($sum_x / $registers - [$box getDX] / 2.0)}]
  set y [expr {round($sum_y / $registers - [$box getDY] / 2.0)}]
  set move_um [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
  set total_um [expr {$total_um + $move_um}]
  if {$move_um > $largest_um} {
    set largest_um $move_um
    set largest_gate [$gate getName]
  }
}

if {$moved == 0} {
  utl::warn FLW 775 "No clock gate found to place."
} else {
  utl::info FLW 776 [format "Clock gates: %d placed among their registers, moved %.1f um on average, at most %.1f um (%s)." \
    $moved [expr {$total_um / $moved}] $largest_um $largest_gate]
}
