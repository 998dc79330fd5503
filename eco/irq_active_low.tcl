# ==============================================================================
# irq_active_low.tcl : revision 0x11 on the routed chip's spares
# ==============================================================================

# Run through the flow's run target with ECO_START (the released routed
# database), ECO_ODB, ECO_DEF and ECO_REPORT set.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# The gate list names cells inside the register block's unit, whose path
# the routed names carry in front. The irq register gives that path, and
# every other cell is then found by its whole name and checked for its
# master.
proc find_unit_path {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*/)u_registers\.irq\$_DFF_PN0_$} [$inst getName] -> path]} {
      lappend found $path
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 1 "[llength $found] registers u_registers.irq in the design."
  }
  return [lindex $found 0]
}

proc gate {name master} {
  set inst [[ord::get_db_block] findInst $::unit_path$name]
  if {$inst eq "NULL"} {
    utl::error ECO 2 "No instance $::unit_path$name."
  }
  if {![string match $master [[$inst getMaster] getName]]} {
    utl::error ECO 15 "[$inst getName] is a [[$inst getMaster] getName], not $master."
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error ECO 3 "[$inst getName] has no pin $name."
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 4 "[$inst getName]/$name is not connected."
  }
  return $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root of a buffered tree and the count of inverters up to it, walked up
# through buffers and inverters from a net
proc tree_root {net} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    set output [driver $net]
    if {$output eq ""} {
      return [list [$net getName] $inversions]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error ECO 5 "No root above [$net getName]."
}

# ------------------------------------------------------------------------------
# Register block and the gate list's cells
# ------------------------------------------------------------------------------
# Registers keep their RTL names through scan and repair, and the gates of
# the gate list keep theirs. Each net is taken from a pin that the gate list
# names, because repair renamed some nets.
set unit_path [find_unit_path]
set irq [gate {u_registers.irq$_DFF_PN0_} sg13g2_sdfrbpq*]
set write_data_4 [gate {u_registers.write_data\[4\]$_DFFE_PN0P_} sg13g2_sdfrbpq*]

set register_cells {}
set register_points {}
foreach inst [$block getInsts] {
  if {[string first "${unit_path}u_registers." [$inst getName]] == 0} {
    lappend register_cells $inst
    lappend register_points [centre $inst]
  }
}
set register_centre [mean $register_points]

set write_enable  [pin_net [gate _0438_ sg13g2_and4_*]   X]
set irq_request   [pin_net [gate _0839_ sg13g2_nand4_*]  Y]
set read_0x02     [pin_net [gate _0599_ sg13g2_nor2b_*]  Y]
set read_0x01_a   [pin_net [gate _0601_ sg13g2_nor2b_*]  Y]
set read_0x01_b   [pin_net [gate _0566_ sg13g2_nor2b_*]  Y]
set read_term_4   [pin_net [gate _0668_ sg13g2_a21o_*]   X]
set read_term_0   [pin_net [gate _0585_ sg13g2_nand2_*]  Y]
set read_gate_4   [gate _0669_ sg13g2_o21ai_*]
set read_gate_0   [gate _0586_ sg13g2_nand4_*]
set write_bit_4   [pin_net $write_data_4 Q]

if {[pin_net $irq D] ne $irq_request} {
  utl::error ECO 6 "[$irq getName]/D is not on [$irq_request getName]."
}
if {[pin_net $read_gate_4 A2] ne $read_term_4 || [pin_net $read_gate_0 D] ne $read_term_0} {
  utl::error ECO 7 "The read-back gates are not wired as in the gate list."
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# A spare is free while its outputs are open and its inputs are on tie
# nets. Each is the free one of its master nearest the pins that it joins.
set used_spares {}

proc tie_net {net} {
  set output [driver $net]
  return [expr {$output ne "" && [string match sg13g2_tie* [[[$output getInst] getMaster] getName]]}]
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_net $net])} {
      return 0
    }
  }
  return 1
}

proc take_spare {master point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || $inst in $::used_spares || ![free_spare $inst]} {
      continue
    }
    set far [distance $point [centre $inst]]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  if {$best eq ""} {
    utl::error ECO 8 "No free spare $master."
  }
  lappend ::used_spares $best
  return $best
}

proc pins_centre {args} {
  return [mean [lmap iterm $args {centre [$iterm getInst]}]]
}

set flop          [take_spare sg13g2_dfrbp_1 $register_centre]
set hold_mux      [take_spare sg13g2_mux2_1  [pins_centre [driver $write_enable] [driver $write_bit_4] [pin $flop D]]]
set polarity      [take_spare sg13g2_xor2_1  [pins_centre [driver $irq_request] [pin $irq D]]]
set control_and   [take_spare sg13g2_and2_1  [pins_centre [driver $read_0x02] [pin $read_gate_4 A2]]]
set control_or    [take_spare sg13g2_or2_1   [pins_centre [driver $read_term_4] [pin $read_gate_4 A2]]]
set version_nand  [take_spare sg13g2_nand2_1 [pins_centre [driver $read_0x01_a] [driver $read_0x01_b]]]
set version_and   [take_spare sg13g2_and2_1  [pins_centre [driver $read_term_0] [pin $read_gate_0 D]]]

# ------------------------------------------------------------------------------
# Clock and reset of the new register
# ------------------------------------------------------------------------------
# The clock leaf is the nearest leaf of the tree that clocks irq, with the
# same inversion and a free load under the fanout limit. The reset net is
# the nearest register-block reset net from the same root with a free load.
set fanout_limit 8
set irq_clock [tree_root [pin_net $irq CLK]]
set here [centre $flop]
set clock_leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [loads $net] >= $fanout_limit} {
    continue
  }
  set output [driver $net]
  if {$output eq "" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$output getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [tree_root $net] ne $irq_clock} {
    continue
  }
  set far [distance $here [centre [$output getInst]]]
  if {$clock_leaf eq "" || $far < $clock_far} {
    set clock_leaf $net
    set clock_far $far
  }
}
if {$clock_leaf eq ""} {
  utl::error ECO 9 "No leaf of [lindex $irq_clock 0] can take another load."
}

set irq_reset [tree_root [pin_net $irq RESET_B]]
set reset_net ""
foreach inst $register_cells {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[loads $net] >= $fanout_limit || [tree_root $net] ne $irq_reset} {
    continue
  }
  set far [distance $here [centre $inst]]
  if {$reset_net eq "" || $far < $reset_far} {
    set reset_net $net
    set reset_far $far
  }
}
if {$reset_net eq ""} {
  utl::error ECO 10 "No reset net of the register block can take another load."
}

# ------------------------------------------------------------------------------
# Gate change
# ------------------------------------------------------------------------------
# Every net that gains or loses a pin is kept for rerouting, and so is the
# tie net that a spare pin leaves.
set touched {}

# Spare gates and tie cells are held against repair, and a held cell's
# pins can't be moved, so the hold is lifted while its pins move and set
# again after.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ni $::touched} {
      lappend ::touched $old
    }
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::unit_path$name]
  if {$net eq "NULL"} {
    utl::error ECO 11 "Net $::unit_path$name exists already."
  }
  $net setSigType SIGNAL
  return $net
}

global_route -start_incremental

# IRQ_ACTIVE_LOW, loaded by every CONTROL write
set active_low [new_net u_registers.irq_active_low]
set hold_next  [new_net eco_irq_active_low_next]
attach [pin $flop CLK]       $clock_leaf
attach [pin $flop RESET_B]   $reset_net
attach [pin $flop D]         $hold_next
attach [pin $flop Q]         $active_low
attach [pin $hold_mux A0]    $active_low
attach [pin $hold_mux A1]    $write_bit_4
attach [pin $hold_mux S]     $write_enable
attach [pin $hold_mux X]     $hold_next

# Polarity on irq's next state
set irq_next [new_net eco_irq_next]
attach [pin $polarity A]     $irq_request
attach [pin $polarity B]     $active_low
attach [pin $polarity X]     $irq_next
attach [pin $irq D]          $irq_next

# Read-back of CONTROL bit 4: the gate list's a21o as AND2 into OR2
set control_term [new_net eco_read_control_and]
set control_bit  [new_net eco_read_control_4]
attach [pin $control_and A]  $read_0x02
attach [pin $control_and B]  $active_low
attach [pin $control_and X]  $control_term
attach [pin $control_or A]   $control_term
attach [pin $control_or B]   $read_term_4
attach [pin $control_or X]   $control_bit
attach [pin $read_gate_4 A2] $control_bit

# VERSION bit 0. The gate list's a22oi is NAND2(A1, A2) AND NAND2(B1, B2).
# Its first NAND2 is the released gate that it replaces, whose input A
# already drives the fanout limit, so that gate stays and only the second
# NAND2 is a spare.
set version_term [new_net eco_read_version_nand]
set version_bit  [new_net eco_read_version_0]
attach [pin $version_nand A] $read_0x01_a
attach [pin $version_nand B] $read_0x01_b
attach [pin $version_nand Y] $version_term
attach [pin $version_and A]  $read_term_0
attach [pin $version_and B]  $version_term
attach [pin $version_and X]  $version_bit
attach [pin $read_gate_0 D]  $version_bit

# A tie cell whose loads have all left stays in place, unconnected
set emptied {}
foreach net $touched {
  if {[tie_net $net] && [loads $net] == 0} {
    set output [driver $net]
    [$output getInst] setDoNotTouch 0
    $output disconnect
    [$output getInst] setDoNotTouch 1
    lappend emptied $net
  }
}
foreach net $touched {
  if {[loads $net] > $fanout_limit} {
    utl::error ECO 12 "[$net getName] drives [loads $net] inputs."
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the touched nets lose their wires, and they are held to the two
# lowest routing layers, which cross each other and reach every pin.
set eco_layers Metal2-Metal3
set rerouted {}
foreach net $touched {
  if {$net in $emptied} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
set emptied_names [lmap net $emptied {$net getName}]
foreach net $emptied {
  odb::dbNet_destroy $net
}
set ::net_layers {}
foreach net $rerouted {
  lappend ::net_layers [$net getName] $eco_layers
}
source $::env(NET_LAYERS_TCL)

# The router moves routed neighbours to make way, so every other wire is
# held as FIXED while the touched nets are routed, and set back to ROUTED
# after. Each held wire's size is kept, and a change stops the script.
proc wire_size {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire getLength]]
}

set held {}
foreach net [$block getNets] {
  if {$net ni $rerouted && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend held $net [wire_size $net]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

set moved {}
foreach {net size} $held {
  $net setWireType ROUTED
  if {[wire_size $net] ne $size} {
    lappend moved [$net getName]
  }
}
if {[llength $moved]} {
  utl::error ECO 13 "The router changed [llength $moved] held nets, first [lindex $moved 0]."
}
foreach net $rerouted {
  if {[$net getWire] eq "NULL"} {
    utl::error ECO 14 "[$net getName] has no wire."
  }
}

# ------------------------------------------------------------------------------
# Report and outputs
# ------------------------------------------------------------------------------
set report [open $::env(ECO_REPORT) w]
puts $report "Spare cells"
foreach inst $used_spares {
  lassign [centre $inst] x y
  puts $report [format "  %-34s %-16s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report [format "\nClock leaf %s, %d loads, %.1f um from the flip-flop" [$clock_leaf getName] \
  [loads $clock_leaf] [expr {double($clock_far) / $dbu}]]
puts $report [format "Reset net %s, %d loads" [$reset_net getName] [loads $reset_net]]
puts $report [format "\n%d nets rerouted on %s, %d other nets held" [llength $rerouted] $eco_layers \
  [expr {[llength $held] / 2}]]
foreach net $rerouted {
  puts $report [format "  %-50s %d loads" [$net getName] [loads $net]]
}
puts $report "\nTie nets left without loads and removed"
foreach name $emptied_names {
  puts $report "  $name"
}
close $report

write_db  $::env(ECO_ODB)
write_def $::env(ECO_DEF)
