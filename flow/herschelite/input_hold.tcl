# ==============================================================================
# input_hold.tcl : SPI input hold margin, then test-mode hold repair
# ==============================================================================

# The flow has one hook after global routing, so the scan shift and capture
# repair is sourced at the end of this one.

# ------------------------------------------------------------------------------
# SPI inputs
# ------------------------------------------------------------------------------
# spi_sclk reaches the SPI registers through its pad, the clock mux and a
# tree on each side of the mux, so they capture well after its pin edge,
# and the flow's repair pads their inputs only to its own hold margin. Each
# input gets delay cells ahead of its loads until its hold slack at the fast
# corner reaches the target. The board leaves these inputs 55 ns of setup,
# of which the chip needs about 2.
set hold_target 1.0
set delay_cell  sg13g2_dlygate4sd3_1
set most_cells  8

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc input_hold_slack {port} {
  set least ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast \
                 -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least eq ""} {
    utl::error FLW 803 "$port reaches no hold check."
  }
  return $least
}

estimate_parasitics -global_routing
foreach port {spi_mosi spi_cs_n} {
  set pad_output ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_output [[$iterm getInst] findITerm p2c]
    }
  }
  if {$pad_output eq "" || [$pad_output getNet] eq "NULL"} {
    utl::error FLW 804 "The pad of $port drives nothing."
  }
  set pad_net [$pad_output getNet]

  set x 0
  set y 0
  set loads 0
  foreach iterm [$pad_net getITerms] {
    if {$iterm ne $pad_output} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  set location [list [expr {$x / $loads / double($dbu)}] [expr {$y / $loads / double($dbu)}]]

  set before [input_hold_slack $port]
  set slack $before
  set cells {}
  while {$slack < $hold_target && [llength $cells] < $most_cells} {
    global_route -start_incremental
    lappend cells [insert_buffer -net [get_nets [$pad_net getName]] -buffer_cell $delay_cell \
      -location $location -buffer_name ${port}_hold -net_name ${port}_hold]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set slack [input_hold_slack $port]
  }

  # Later repairs would size the delay cells away.
  foreach cell $cells {
    set_dont_touch $cell
  }
  utl::info FLW 805 [format "%s: hold slack %.3f ns at the fast corner, was %.3f, %d delay cells added." \
    $port $slack $before [llength $cells]]
  if {$slack < $hold_target} {
    utl::warn FLW 806 "$port stays under its hold target of $hold_target ns."
  }
}

source $::env(PROJECT_ROOT)/flow/herschelite/post_global_route.tcl
