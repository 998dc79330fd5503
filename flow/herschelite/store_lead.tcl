# ==============================================================================
# store_lead.tcl : frame-store clock lead trimmed on the global routes
# ==============================================================================

# The tree step aims each frame-store macro's clock tap on placement
# estimates, which read the lead over its capture registers up to 0.3 ns
# off. On the global routes the macro pins read within 0.03 ns of the
# extracted layout and the capture registers 0.05 to 0.09 ns early, so the
# lead is trimmed here to 0.36 to 0.45 ns, about 0.42 to 0.53 ns once
# routed, which keeps the read. The spread of the whole tree is then
# bounded on the same routes, and the timing repaired where a branch moved.
# The tap's last buffer takes only buffer sizes, for a sharp edge at the
# macro pins, and the stage in front of it also takes delay cells.
set store_master   RM_IHPSG13_1P_2048x64_c2_bm_bist
set lead_target    0.41
set ::lead_least   0.36
set ::lead_most    0.45
set ::last_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::stage_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lead_least     $::lead_least

# The specification's skew limit over every clock pin of both levels. On
# these estimates, inside the incremental routing, the tree's spread reads
# about 0.06 ns short of the sign-off extraction, and a gated branch of
# small leaf buffers up to 0.18 ns early, so the spread is aimed 0.12 ns
# inside the limit, and a layout whose spread comes within 0.06 ns of it
# stops here, before detailed routing. The project's clock check judges
# the routed layout.
set spread_window    0.70
set spread_margin    0.12
set spread_allowance 0.06

set block [ord::get_db_block]

proc store_capture_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end]] {
        if {[get_property $clock_pin is_clock]} {
          lappend found $clock_pin
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc store_lead {inst captures} {
  estimate_parasitics -global_routing
  set earliest ""
  foreach pin $captures {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set pin_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  return [expr {$earliest - $pin_arrival}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tries every pairing of masters for the given cells and keeps the one
# whose lead comes nearest the target
proc trim_cells {inst captures cells masters_of target} {
  set combos {{}}
  foreach cell $cells {
    set grown {}
    foreach combo $combos {
      foreach master [dict get $masters_of $cell] {
        lappend grown [concat $combo [list $master]]
      }
    }
    set combos $grown
  }
  set best_combo [lmap cell $cells {[$cell getMaster] getName}]
  set best_lead [store_lead $inst $captures]
  foreach combo $combos {
    foreach cell $cells master $combo {
      replace_cell [$cell getName] $master
    }
    set lead [store_lead $inst $captures]
    if {abs($lead - $target) < abs($best_lead - $target)} {
      set best_combo $combo
      set best_lead $lead
    }
  }
  foreach cell $cells master $best_combo {
    replace_cell [$cell getName] $master
  }
  return [list $best_lead $best_combo]
}

# Trims one macro's lead towards a target. With always = 0 a lead inside
# the window is left alone. Returns the lead that it leaves.
proc trim_store {inst target always} {
  set block [ord::get_db_block]
  set captures [store_capture_pins $inst]
  if {[llength $captures] == 0} {
    utl::error FLW 807 "[$inst getName] has no capture register."
  }
  set last [driver_of [[$inst findITerm A_CLK] getNet]]
  if {$last eq "" || ![string match *clk_advance* [$last getName]]} {
    utl::error FLW 808 "[$inst getName] has no clock tap of its own."
  }
  set before [store_lead $inst $captures]
  set lead $before

  # The last buffer and a stage in front of it, if the tap has one, are
  # sized together. Where the lead is still too long, a stage is added in
  # front of the last buffer, and taken out again if it helps nothing.
  if {$always || $lead < $::lead_least || $lead > $::lead_most} {
    set cells [list $last]
    dict set masters_of $last $::last_cells
    set stage [driver_of [[$last findITerm A] getNet]]
    if {$stage ne "" && [string match *clk_advance* [$stage getName]]} {
      lappend cells $stage
      dict set masters_of $stage $::stage_cells
    }
    lassign [trim_cells $inst $captures $cells $masters_of $target] lead combo
    if {$lead > $::lead_most || ($always && $lead > $target + 0.02)} {
      lassign [$last getLocation] x y
      set dbu [$block getDefUnits]
      set added [insert_buffer -load_pins [get_pins [get_full_name [get_cells [$last getName]]]/A] \
        -buffer_cell sg13g2_buf_2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_advance -net_name clk_advance]
      set added [$block findInst [get_full_name $added]]
      dict set masters_of $added $::stage_cells
      lassign [trim_cells $inst $captures [list $last $added] $masters_of $target] added_lead
      if {abs($added_lead - $target) < abs($lead - $target)} {
        set lead $added_lead
      } else {
        remove_buffers [list [$added getName]]
        foreach cell $cells master $combo {
          replace_cell [$cell getName] $master
        }
        set lead [store_lead $inst $captures]
      }
    }
  }
  utl::info FLW 809 [format "%s: clock lead %.3f ns on the global routes, was %.3f." [$inst getName] $lead $before]
  if {$lead < $::lead_least || $lead > $::lead_most} {
    utl::warn FLW 810 [format "%s: clock lead %.3f ns stays outside %.2f to %.2f ns." [$inst getName] $lead \
      $::lead_least $::lead_most]
  }
  return $lead
}

global_route -start_incremental
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master} {
    lappend stores $inst
    set lead_of($inst) [trim_store $inst $lead_target 0]
  }
}

# ------------------------------------------------------------------------------
# Spread of the whole tree
# ------------------------------------------------------------------------------
# The frame store's macros are the earliest pins of the tree, so the spread
# of the whole tree, both levels, is bounded here on the same estimates
# (tree_spread.tcl): the partition's branch and the late branches move first.
# Where the spread still exceeds its target and a frame-store macro is among
# the earliest pins, that macro's lead is shortened, down to the least that
# the read allows, and the bound is taken again.
set ::tap_loads_most 6
source $::env(PROJECT_ROOT)/flow/herschelite/tree_spread.tcl
set spread [spread_bound -global_routing $spread_window $spread_margin]
set target [expr {$spread_window - $spread_margin}]
if {$spread > $target} {
  set state [spread_state]
  set needed [expr {[lindex $state 1 0] - $target}]
  set trimmed 0
  foreach inst $stores {
    set pin_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    if {$pin_arrival < $needed && $lead_of($inst) > $lead_least + 0.005} {
      set new_target [expr {max($lead_least, $lead_of($inst) - ($needed - $pin_arrival))}]
      set lead_of($inst) [trim_store $inst $new_target 1]
      set trimmed 1
    }
  }
  if {$trimmed} {
    set spread [spread_bound -global_routing $spread_window $spread_margin]
  }
}
# Hold and setup are repaired again for the moved branches, on the same
# estimates, in the flow's own scenes.
estimate_parasitics -global_routing
repair_timing_helper
if {$spread > $spread_window - $spread_allowance} {
  utl::error FLW 840 [format "Clock spread %.3f ns on the global routes, over the %.3f ns that the limit allows here." \
    $spread [expr {$spread_window - $spread_allowance}]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(PROJECT_ROOT)/flow/herschelite/input_hold.tcl
