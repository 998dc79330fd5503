# ==============================================================================
# post_cts.tcl : macro clock advance, tx_model branch, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set advance_ns    0.20
set advance_least 0.10
set advance_most  0.25

# The frame store's read takes nearly the whole 10 ns period, so its
# macros lead their earliest capture register by 0.45 to 0.55 ns once
# routed. The placement estimate here reads that lead about 0.08 ns short.
set store_master        RM_IHPSG13_1P_2048x64_c2_bm_bist
set store_advance_ns    0.40
set store_advance_least 0.36
set store_advance_most  0.44
# The tree nets that early lie near the trunk, up to about 1.4 mm from a
# frame-store macro's clock pins.
set store_reach_um      1500.0
set feed_cells    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set stage_cells   [concat $feed_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
# A tap takes only a tree net with a load to spare, so the search for one
# reaches 500 um.
set feed_reach_um   500.0
set branch_reach_um 500.0
# Hook scripts run inside a procedure, so what the procedures below read is
# kept in the global namespace. A tap move takes a tree net of six loads or
# fewer, so that every leaf keeps one load free under the kit's fanout
# limit of 8 for a spare flip-flop or a metal-only change.
set ::tap_loads_most 6

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $total / $count}]
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Clock pins of the clk registers that a macro's data pins meet directly
proc neighbour_clock_pins {cell} {
  set ends {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
    } elseif {[get_property $pin direction] eq "output"} {
      lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
    }
  }
  set found {}
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $end]]
    if {[info exists ::register_clock($name)]} {
      lappend found $::register_clock($name)
    }
  }
  return [lsort -unique $found]
}

proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Clock pins of the clk registers that capture a macro's read data
proc capture_clock_pins {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $end]]
      if {[info exists ::register_clock($name)]} {
        lappend found $::register_clock($name)
      }
    }
  }
  return [lsort -unique $found]
}

# Pin that a clock net carries, above the buffers of the tree: a clock
# gate's output, or the pad for the ungated tree
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Tree nets of clk near a point that can take one more load: driven by a
# buffer of the tree, on clk and its rising edge, and under the fanout limit
proc tree_nets_near {x y reach} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clk_trunk_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $reach} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output == "" || [$output getNet] == "NULL" || [[$output getNet] isDoNotTouch]} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] - 1 > $::tap_loads_most} {
      continue
    }
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]]
    if {"clk" ni [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || $rise >= $fall} {
      continue
    }
    lappend found [list $net $rise]
  }
  return $found
}

# The tree nets above a net, nearest first, through buffers only
proc tree_nets_above {net levels} {
  set found {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [$driver isDoNotTouch] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set above [net_driver [get_nets [$net getName]]]
    if {$above eq ""} {
      break
    }
    if {[llength [$net getITerms]] - 1 <= $::tap_loads_most} {
      lappend found [list $net [get_property $above arrival_max_rise]]
    }
  }
  return $found
}

# Moves a feed buffer's input onto a tree net above its own or near it, and
# sizes it, so that its load pins reach the target arrival. It stays where
# it started if nothing comes closer.
proc feed_from_tree {buffer load_pins target earliest reach cells} {
  set input [$buffer findITerm A]
  set start_net [$input getNet]
  set start_master [[$buffer getMaster] getName]
  estimate_parasitics -placement
  set best [list $start_net $start_master [mean_arrival $load_pins]]
  lassign [$buffer getLocation] x y
  # A net behind another clock gate is never taken, since it would clock
  # the loads with that gate's enable.
  set source [clock_source $start_net]
  foreach candidate [concat [tree_nets_above $start_net 8] [tree_nets_near $x $y $reach]] {
    lassign $candidate net driver_arrival
    if {$driver_arrival > $target || [clock_source $net] ne $source} {
      continue
    }
    $input disconnect
    $input connect $net
    foreach size $cells {
      replace_cell [$buffer getName] $size
      estimate_parasitics -placement
      set arrival [mean_arrival $load_pins]
      if {$arrival < $earliest} {
        continue
      }
      if {abs($arrival - $target) < abs([lindex $best 2] - $target)} {
        set best [list $net $size $arrival]
      }
    }
  }
  lassign $best net size arrival
  $input disconnect
  $input connect $net
  replace_cell [$buffer getName] $size
  estimate_parasitics -placement
  return [list $net $arrival]
}

foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![[[$block findInst $name] getMaster] isBlock]} {
    set ::register_clock($name) $pin
  }
}
set top_mean [mean_arrival [lmap name [array names ::register_clock] {set ::register_clock($name)}]]

# ------------------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------------------
# The SRAMs ask about 1.1 ns of hold on their data and mask pins at the slow
# corner. Each macro's clock pins get a buffer of their own, fed from a
# nearby tree net that clocks them 0.10 to 0.25 ns before the registers
# around the macro.
# The frame store comes last, since its feeds may reach far, while the
# other macros need the tree nets near them.
set macros {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $store_master} {
    lappend stores $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend macros $inst
  }
}
foreach inst [concat $macros $stores] {
  set cell [get_cells [$inst getName]]
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set library_pin [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
    if {[get_property $pin direction] eq "input" && [get_property $library_pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  # A frame-store macro is timed from its earliest capture register, every
  # other macro from the mean of the registers around it.
  set neighbours [neighbour_clock_pins $cell]
  set reference [mean_arrival $neighbours]
  set lead_ns    $advance_ns
  set lead_least $advance_least
  set lead_most  $advance_most
  set reach      [expr {$feed_reach_um * $dbu}]
  if {[[$inst getMaster] getName] eq $store_master} {
    set neighbours [capture_clock_pins $cell]
    set reference [earliest_arrival $neighbours]
    set lead_ns    $store_advance_ns
    set lead_least $store_advance_least
    set lead_most  $store_advance_most
    set reach      [expr {$store_reach_um * $dbu}]
  }
  set before [mean_arrival $clock_pins]
  if {$reference eq "" || $before eq ""} {
    utl::error FLW 761 "[$inst getName] has no clocked neighbours or clock arrival."
  }

  set x 0
  set y 0
  foreach pin $clock_pins {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $clock_pins]
  set buffer [insert_buffer -load_pins $clock_pins -load_pins_on_diff_nets -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name clk_advance -net_name clk_advance]
  set buffer [$block findInst [get_full_name $buffer]]
  set target [expr {$reference - $lead_ns}]
  set earliest [expr {$reference - $lead_most}]
  set leaf [[$buffer findITerm A] getNet]
  lassign [feed_from_tree $buffer $clock_pins $target $earliest $reach $feed_cells] net arrival
  set feed $net

  # Where the tree's levels straddle the window, a second buffer in front
  # of the first fills the gap. A delay cell may serve there, since the
  # levels of a tree built to the fanout limit lie up to 0.4 ns apart.
  if {$reference - $arrival < $lead_least} {
    set stage [insert_buffer -load_pins [get_pins [get_full_name [get_cells [$buffer getName]]]/A] \
      -buffer_cell sg13g2_buf_2 -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name clk_advance -net_name clk_advance]
    set stage [$block findInst [get_full_name $stage]]
    lassign [feed_from_tree $stage $clock_pins $target $earliest $reach $stage_cells] net arrival
    if {$reference - $arrival < $lead_least} {
      # A removed buffer leaves its loads on its input net, so the first
      # buffer is put back on its own feed.
      remove_buffers [list [$stage getName]]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
    }
  }

  # A macro that no feed clocks earlier stays on its own leaf.
  set arrival [mean_arrival $clock_pins]
  if {$arrival > $before} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $leaf
    remove_buffers [list [$buffer getName]]
    estimate_parasitics -placement
    set arrival [mean_arrival $clock_pins]
  }
  set lead [expr {$reference - $arrival}]
  utl::info FLW 763 [format "%s: clock %.3f ns, was %.3f, %.3f ns before its %d registers." \
    [$inst getName] $arrival $before $lead [llength $neighbours]]
  if {$lead < $lead_least} {
    utl::warn FLW 764 "[$inst getName] leads its registers by [format %.3f $lead] ns only."
  }
}

# ------------------------------------------------------------------------------
# Output registers of irq and status
# ------------------------------------------------------------------------------
# irq and status are timed against clk at their pins with a 1.0 ns board
# setup, which leaves about 0.6 ns at 100 MHz, and the fill's coupling on
# the register's long wire to its pad takes most of it. Each output
# register gets a clock tap of its own 0.10 to 0.25 ns ahead of the top's
# mean, which its input logic, with a whole period, can spare. The sign-off
# check of port registers allows 0.3 ns from the mean.
set port_lead_ns    0.20
set port_lead_least 0.10
set port_lead_most  0.25
# The nets that early lie near the trunk, as for the frame store.
set port_reach_um   1500.0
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
  set net [[$pad findITerm c2p] getNet]
  set register ""
  while {$register eq ""} {
    set driver [net_driver [get_nets [$net getName]]]
    if {$driver eq ""} {
      utl::error FLW 813 "$port: the pad's input has no driver."
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      set register $cell
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[[$block findInst [get_full_name $cell]] findITerm A] getNet]
    } else {
      utl::error FLW 813 "$port: the pad's input is driven by $master."
    }
  }
  set clock_pin [get_pins [get_full_name $register]/CLK]
  set before [get_property $clock_pin arrival_max_rise]
  set inst [$block findInst [get_full_name $register]]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -load_pins $clock_pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_advance -net_name clk_advance]
  set buffer [$block findInst [get_full_name $buffer]]
  set leaf [[$buffer findITerm A] getNet]
  lassign [feed_from_tree $buffer [list $clock_pin] [expr {$top_mean - $port_lead_ns}] \
             [expr {$top_mean - $port_lead_most}] [expr {$port_reach_um * $dbu}] $feed_cells] net arrival

  # A register that no feed clocks earlier stays on its own leaf.
  if {$arrival > $before} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $leaf
    remove_buffers [list [$buffer getName]]
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
  }
  set lead [expr {$top_mean - $arrival}]
  utl::info FLW 814 [format "%s: output register clocked at %.3f ns, was %.3f, %.3f ns before the top's mean." \
    $port $arrival $before $lead]
  if {$lead < $port_lead_least} {
    utl::warn FLW 815 [format "%s: output register leads the top's mean by %.3f ns only." $port $lead]
  }
}

# ------------------------------------------------------------------------------
# tx_model branch onto the tree
# ------------------------------------------------------------------------------
# The partition's view gives its own tree's latency as a clock tree path on
# its clock pin, taken here at the sharpest edge. The branch buffer that the
# clock script held on the trunk is moved onto the nearby tree net that
# brings the partition's registers closest to the mean of the top's.
set view ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *tx_model* [file tail $library]]} {
    set view $library
  }
}
set stream [open $view r]
set text [read $stream]
close $stream
if {![regexp {pin\("clk"\).*?max_clock_tree_path.*?values\("([0-9.]+),} $text -> partition_latency]} {
  utl::error FLW 765 "$view gives no clock tree latency on clk."
}
set partition_pin [get_pins u_tx_model/clk]
set branch [$block findInst [get_full_name [get_cells -of_objects [net_driver [get_nets -of_objects $partition_pin]]]]]
set held [[$branch findITerm A] getNet]
unset_dont_touch [get_nets [$held getName]]
unset_dont_touch [get_cells [$branch getName]]
set target [expr {$top_mean - $partition_latency}]
lassign [feed_from_tree $branch [list $partition_pin] $target [expr {$target - 0.15}] \
           [expr {$branch_reach_um * $dbu}] {sg13g2_buf_8 sg13g2_buf_16}] net arrival
set_dont_touch [get_nets [$held getName]]
set_dont_touch [get_cells [$branch getName]]
utl::info FLW 767 [format "tx_model clock pin fed from %s at %.3f ns, its registers from about %.3f ns, the top's at %.3f ns on average." \
  [$net getName] $arrival [expr {$arrival + $partition_latency}] $top_mean]

# ------------------------------------------------------------------------------
# Spread of the whole tree
# ------------------------------------------------------------------------------
# The tree builder balances the gated branches against the free ones only
# coarsely, and the taps above move the macros and the partition. The
# spread over every clock pin of both levels is bounded here on the
# placement estimates (tree_spread.tcl), so that the timing repair below
# sees the tree as it will stand; the global-route hook bounds it again on
# the routes.
source $::env(PROJECT_ROOT)/flow/herschelite/tree_spread.tcl
set spread [spread_bound -placement 0.70 0.12]
if {$spread > 0.64} {
  utl::warn FLW 768 [format "Clock spread %.3f ns on the placement estimates after the bound." $spread]
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the tree, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
repair_timing_helper
detailed_placement
