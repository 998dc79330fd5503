# ==============================================================================
# bad_spares.tcl : placement with faulty spare cells, for the spare check
# ==============================================================================

# Three faults: a spare gate left free, a spare flip-flop clocked from the
# design, and a spare inverter driving another spare gate's input.
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]

proc first_spare {kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_${kind}_0 [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 791 "No spare $kind found."
}

# ------------------------------------------------------------------------------
# Gate left free
# ------------------------------------------------------------------------------
[first_spare nand2] setDoNotTouch 0

# ------------------------------------------------------------------------------
# Flip-flop on a clock net of the design
# ------------------------------------------------------------------------------
set clock ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
set pin [[first_spare dfrbp] findITerm CLK]
$pin disconnect
$pin connect $clock

# ------------------------------------------------------------------------------
# Inverter output in use
# ------------------------------------------------------------------------------
set inverter [first_spare inv]
set load [[first_spare nor2] findITerm A]
$inverter setDoNotTouch 0
[first_spare nor2] setDoNotTouch 0
set net [odb::dbNet_create $block bad_spare_output]
$load disconnect
$load connect $net
[$inverter findITerm Y] connect $net
$inverter setDoNotTouch 1
[first_spare nor2] setDoNotTouch 1

write_db $::env(RESULTS_DIR)/$::env(BAD_STAGE).odb
