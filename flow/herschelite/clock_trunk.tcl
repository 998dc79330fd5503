# ==============================================================================
# clock_trunk.tcl : clock root buffer and trunk to the core logic
# ==============================================================================

# The clock pad sits at the southwest corner, far from most sinks, so a
# buffered trunk carries the clock from a root buffer beside the pad to the
# centre of the sinks, where the tree starts.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# A stage at 400 um costs 0.13 to 0.15 ns, nearly all of it in the buffer.
# At 1.2 mm on Metal4 and Metal5 at double width a stage costs about 0.3 ns
# and its slew stays under 0.25 ns at the slow corner, so three stages
# bring the tap about 0.4 ns sooner than ten.
set trunk_cell    sg13g2_buf_16
set trunk_step_um 1200.0
set trunk_name    clk_trunk

# ------------------------------------------------------------------------------
# Clock source: the pad behind the clock's port
# ------------------------------------------------------------------------------
set clock_port [lindex [get_property [get_clocks clk] sources] 0]
set port_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set pad ""
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] != "NULL" && [[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
if {$pad == ""} {
  utl::error FLW 751 "The port [get_full_name $clock_port] of clock clk reaches no pad."
}
set pad_output [$pad findITerm p2c]
set source_net [$pad_output getNet]
if {$source_net == "NULL"} {
  utl::error FLW 752 "The clock pad [$pad getName] drives nothing."
}

# ------------------------------------------------------------------------------
# Clock sinks and their centre
# ------------------------------------------------------------------------------
# Sinks are the clock pins of registers and macros that clk reaches, through
# the clock gates too.
set sink_x 0.0
set sink_y 0.0
set sinks 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks == 0} {
  utl::error FLW 753 "Clock clk reaches no register."
}
set centre_y [expr {round($sink_y / $sinks)}]
utl::info FLW 754 [format "Clock clk: %d sinks, centre at %.1f %.1f um." $sinks \
  [expr {$sink_x / $sinks / $dbu}] [expr {$sink_y / $sinks / $dbu}]]

# ------------------------------------------------------------------------------
# Trunk path
# ------------------------------------------------------------------------------
# The channel runs between the east edge of the frame store and the west edge
# of tx_model, and the trunk turns north at its middle. The frame store is
# found as the four large single-port SRAMs, tx_model as the hardened block.
set store_east ""
set partition_west ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_2048x64* [$master getName]]} {
    if {$store_east == "" || [$box xMax] > $store_east} {
      set store_east [$box xMax]
    }
  } elseif {[$master getName] eq "tx_model"} {
    set partition_west [$box xMin]
  }
}
if {$store_east == "" || $partition_west == ""} {
  utl::error FLW 755 "The frame store or tx_model is missing, so the trunk has no channel."
}
set channel_x [expr {($store_east + $partition_west) / 2}]

# The root stands over the pad's core-side pin, in the first row of the core.
set pin_box [$pad_output getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + round(2.0 * $dbu)}]

set legs [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $centre_y]]
set length 0
foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
  incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
set stages [expr {int(ceil($length / ($trunk_step_um * $dbu)))}]
set step [expr {double($length) / $stages}]

# Point at a given distance along the path
proc trunk_point {legs distance} {
  foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $leg} {
      set share [expr {$leg == 0 ? 0.0 : $distance / double($leg)}]
      return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $legs end]
}

# ------------------------------------------------------------------------------
# Root and trunk buffers
# ------------------------------------------------------------------------------
# Each buffer goes in between the last one and the sinks, so the sinks stay
# on the source's first net, which becomes the tap of the tree. The new net
# in front of each buffer takes the buffer's name.
set trunk_cells {}
set trunk_nets {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  lassign [trunk_point $legs [expr {$stage * $step}]] x y
  set name [expr {$stage == 0 ? "${trunk_name}_root" : "${trunk_name}_$stage"}]
  set cell [insert_buffer -net [get_nets [$source_net getName]] -buffer_cell $trunk_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $cell]]
  lappend trunk_cells $inst
  lappend trunk_nets [[$inst findITerm A] getNet]
}
utl::info FLW 756 [format "Clock trunk: %d buffers over %.0f um, tap net %s." \
  [llength $trunk_cells] [expr {$length / double($dbu)}] [$source_net getName]]

# ------------------------------------------------------------------------------
# tx_model branch
# ------------------------------------------------------------------------------
# The partition's clock pin gets a buffer of its own, held on the last trunk
# net while the tree is built, so that the tree builder leaves it out. Once
# the tree stands, the buffer is moved onto the tree net that brings the
# partition's registers, behind the latency that its timing view gives, to
# the top's registers.
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set partition $inst
  }
}
if {$partition == ""} {
  utl::error FLW 758 "No hardened partition found for the clock branch."
}
set partition_clock ""
foreach pin [get_pins -of_objects [get_cells [$partition getName]] -filter "direction==input"] {
  if {[lsearch [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}] clk] >= 0} {
    set partition_clock $pin
  }
}
if {$partition_clock eq ""} {
  utl::error FLW 759 "[$partition getName] has no pin on clock clk."
}
# The branch buffer stands beside the last trunk buffer, where the upper
# levels of the tree will run, and drives the partition's pin over a trunk
# wire.
lassign [[lindex $trunk_cells end] getLocation] tap_x tap_y
set cell [insert_buffer -load_pins $partition_clock -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$tap_x / double($dbu) + 15.0}] [expr {$tap_y / double($dbu)}]] \
  -buffer_name clk_partition -net_name clk_partition]
set branch [$block findInst [get_full_name $cell]]
set branch_input [$branch findITerm A]
$branch_input disconnect
$branch_input connect [lindex $trunk_nets end]
lappend trunk_cells $branch
lappend trunk_nets [[$branch findITerm X] getNet]

# ------------------------------------------------------------------------------
# Legal places, then held
# ------------------------------------------------------------------------------
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# ------------------------------------------------------------------------------
# Trunk wiring at double width and spacing
# ------------------------------------------------------------------------------
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------------------
# Tree from the tap
# ------------------------------------------------------------------------------
# The tree builder starts from the clock's port. It is told to leave the pad's
# net, the trunk and the partition's branch as they stand, so that its tree
# begins at the tap.
set_cts_config -skip_nets [lmap net $trunk_nets {$net getName}]
