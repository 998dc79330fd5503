# ==============================================================================
# spare_check.tcl : spare cells tied and held, copy without idle flops
# ==============================================================================

# The run exits 1 on a spare cell with an input off its tie net, an output
# in use, a missing or wrong hold, or an unconnected supply. It then writes
# the placement without its idle flip-flops, whose clocks are tied low and
# which the placement check would count as unclocked registers.
set stage $::env(LAYOUT_STAGE)
set faults {}
set tie_fanout 8

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set tie [string match sg13g2_tie* [$master getName]]
  dict incr counts [$master getName]

  if {[$master isSequential] && [$inst isDoNotTouch]} {
    lappend faults "$name is held, which stops the tree builder"
  } elseif {![$master isSequential] && ![$inst isDoNotTouch]} {
    lappend faults "$name is not held"
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin   [$mterm getName]
    set net   [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        lappend faults "supply pin $name/$pin is unconnected"
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$net eq "NULL" || [driver_master $net] ne $wanted} {
        lappend faults "$name/$pin is not tied by $wanted"
      }
    } elseif {$tie} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $tie_fanout} {
        lappend faults "$name drives $loads inputs, over the fanout limit of $tie_fanout"
      }
      foreach load [$net getITerms] {
        if {![string match spare_* [[$load getInst] getName]]} {
          lappend faults "$name drives [[$load getInst] getName], which is no spare cell"
        }
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend faults "output $name/$pin is in use"
    }
  }
}
if {[dict size $counts] == 0} {
  lappend faults "no spare cells found"
}
dict for {master count} $counts {
  puts [format "spares: %-16s %4d" $master $count]
}

# ------------------------------------------------------------------------------
# Copy without idle flip-flops
# ------------------------------------------------------------------------------
# A flip-flop is idle when its clock is tied and none of its outputs is in
# use, so that it holds no state that the design could read.
set idle 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match sg13g2_tie* [driver_master $clock]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr idle
  }
}
write_db $::env(RESULTS_DIR)/$::env(SPARE_FREE_STAGE).odb

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault [lrange $faults 0 19] {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL spares $stage: [llength $faults] faults"
  exit 1
}
puts "CHECK PASS spares $stage: [tcl::mathop::+ {*}[dict values $counts]] spare cells tied and held, $idle idle flip-flops left out of $::env(SPARE_FREE_STAGE)"
