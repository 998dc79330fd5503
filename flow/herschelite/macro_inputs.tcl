# ==============================================================================
# macro_inputs.tcl : buffers at SRAM inputs with slow edges
# ==============================================================================

# The frame store's data, address and enable pins take up to 0.13 pF each
# and allow 0.595 ns of slew at the slow corner. Many are driven straight
# from a small lane mux, and the repair's estimate stays under the limit
# where the extracted wire does not. A buffer is put before each SRAM input
# whose estimated slew is over 0.40 ns once the tree is built.
set macro_slew_limit 0.40

estimate_parasitics -placement

set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -hier *u_sram] -filter "direction == input"] {
  if {[catch {set slew [get_property $pin slew_max]}]} {
    continue
  }
  if {$slew > $macro_slew_limit} {
    lappend slow_pins [get_full_name $pin]
  }
}

set count 0
foreach name $slow_pins {
  set pin [get_pins $name]
  set buffer [insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
    -buffer_name macro_in_$count -net_name macro_in_$count]
  incr count
}
utl::info FLW 801 "SRAM inputs: $count buffered, slew over $macro_slew_limit ns."

detailed_placement
check_placement
estimate_parasitics -placement

set worst 0.0
foreach pin [get_pins -of_objects [get_cells -hier *u_sram] -filter "direction == input"] {
  if {![catch {set slew [get_property $pin slew_max]}] && $slew > $worst} {
    set worst $slew
  }
}
utl::info FLW 802 [format "SRAM inputs: worst estimated slew %.3f ns after buffering." $worst]
