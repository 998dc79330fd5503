# ==============================================================================
# partition_clock.tcl : the partition's own clock insertion, slow corner
# ==============================================================================

# Run in a session of its own by tree_spread.tcl. Reads the partition's
# routed layout and its router extraction with the partition's constraints,
# derates included, and writes the earliest and latest arrival at its
# register and SRAM clock pins after the edge at its clock port, in ns.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PARTITION_RESULTS)/6_final.odb
read_sdc $::env(PARTITION_SDC)
read_spef $::env(PARTITION_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]
set source [get_property [get_ports clk] arrival_max_rise]
set low ""
set high ""
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "partition_clock: no arrival at [get_full_name $pin]"
    exit 1
  }
  if {$low eq "" || $arrival < $low} {
    set low $arrival
  }
  if {$high eq "" || $arrival > $high} {
    set high $arrival
  }
}
if {$low eq ""} {
  puts "partition_clock: no clock pin of clk"
  exit 1
}
set stream [open $::env(PARTITION_CLOCK_OUT) w]
puts $stream [format "%.4f %.4f" [expr {$low - $source}] [expr {$high - $source}]]
close $stream
