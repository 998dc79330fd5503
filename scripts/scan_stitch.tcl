# ============================================================================
# scan_stitch.tcl : stitch scan flops into chains by location
# ============================================================================
#
# Sourced after the first global placement. The caller sets
#   ::scan_chains    one dict a chain, south to north:
#                      in      {port NAME} or {pin INSTANCE PIN}, the head
#                      out     {port NAME} or {pin INSTANCE PIN}, the tail
#                      through {INSTANCE IN_PIN OUT_PIN}, a block halfway
#                      select  {port NAME} or {pin INSTANCE PIN}, for a tail
#                              pin that already has a driver: a mux then
#                              passes the chain while it is high
#   ::scan_not_last  instance patterns that must not end a chain
#   ::scan_strip     height in um of the strips that a chain sweeps (40)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip  [expr {round([expr {[info exists ::scan_strip] ? $::scan_strip : 40}] * $micron)}]

proc scan_terminal {spec} {
  lassign $spec kind name pin
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set term [$block findBTerm $name]
  } else {
    set term [[$block findInst $name] findITerm $pin]
  }
  if {$term eq "NULL"} {
    utl::error FLW 911 "Scan terminal $spec not found."
  }
  return $term
}

# The net on a terminal, made if it has none.
proc scan_net {term label} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $label]
    $term connect $net
  }
  return $net
}

proc scan_feed {term net} {
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# ----------------------------------------------------------------------------
# Flops, by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst getPlacementStatus] ne "NONE"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count [llength $::scan_chains]
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  utl::error FLW 912 "[llength $flops] placed scan flops for $chain_count chains."
}

# Equal bands from south to north, one a chain. Each band is swept in
# strips, west to east and back, so that a link spans a strip at most.
set flops [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil(double([llength $flops]) / $chain_count))}]

set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set rows {}
  foreach flop $band {
    dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sweep [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sweep [lreverse $sweep]
    }
    foreach flop $sweep {
      lappend order [lindex $flop 0]
    }
    set eastward [expr {!$eastward}]
  }

  # A barred flop must not end a chain, such as a synchronizer's first
  # stage, so the last flop that no pattern names is moved to the end.
  set barred [expr {[info exists ::scan_not_last] ? $::scan_not_last : {}}]
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    set name [[lindex $order $tail] getName]
    set hit 0
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      break
    }
  }
  if {$tail < 0} {
    utl::error FLW 915 "Scan chain $chain holds no flop that may end it."
  }
  set last [lindex $order $tail]
  set order [lreplace $order $tail $tail]
  lappend order $last

  # --------------------------------------------------------------------------
  # Links
  # --------------------------------------------------------------------------
  set spec [lindex $::scan_chains $chain]
  set previous [scan_net [scan_terminal [dict get $spec in]] scan_in_$chain]
  set halfway -1
  if {[dict exists $spec through]} {
    set halfway [expr {[llength $order] / 2}]
  }
  set index 0
  foreach inst $order {
    if {$index == $halfway} {
      lassign [dict get $spec through] block_inst block_in block_out
      scan_feed [scan_terminal [list pin $block_inst $block_in]] $previous
      set previous [scan_net [scan_terminal [list pin $block_inst $block_out]] scan_through_$chain]
    }
    scan_feed [$inst findITerm SCD] $previous
    set previous [scan_net [$inst findITerm Q] scan_q_[$inst getName]]
    incr index
  }

  # --------------------------------------------------------------------------
  # Tail
  # --------------------------------------------------------------------------
  # An output port that the RTL ties low leaves its tie cell without a load.
  set tail [scan_terminal [dict get $spec out]]
  set old [$tail getNet]
  if {[dict exists $spec select] && $old ne "NULL"} {
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] scan_out_mux_$chain]
    [$mux findITerm S] connect [scan_net [scan_terminal [dict get $spec select]] scan_select]
    [$mux findITerm A0] connect $old
    [$mux findITerm A1] connect $previous
    set muxed [odb::dbNet_create $block scan_out_$chain]
    [$mux findITerm X] connect $muxed
    scan_feed $tail $muxed
    $mux setLocation {*}[[lindex $order end] getLocation]
    $mux setPlacementStatus PLACED
  } else {
    scan_feed $tail $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }

  incr total [llength $order]
  utl::info FLW 913 "Scan chain $chain: [llength $order] flops, [dict get $spec in] to [dict get $spec out]."
}

utl::info FLW 914 "Scan stitch: $total flops in $chain_count chains."
