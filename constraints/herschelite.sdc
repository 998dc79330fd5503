# ============================================================================
# herschelite.sdc : chip constraints, all modes
# ============================================================================

# Board budgets are pin timing: every delay counts from its clock at the
# clock's own pad.

if {![info exists constraint_mode]} {
  set constraint_mode func
}
# The 85 MHz grade's period, unless a grade's file has set its own
if {![info exists core_period]} {
  set core_period 11.76
}
set test_period 50.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Scan capture runs at the shift period, because the tester gives the
# capture pulse at the rate of the chains and the chip has no at-speed test.
# Paths inside the TS and SPI domains, which capture on clk through their
# clock muxes, are built only for their own periods of 37 and 100 ns.
if {$constraint_mode in {shift capture}} {
  create_clock -name clk -period $test_period [get_ports clk]
} else {
  create_clock -name clk         -period $core_period [get_ports clk]
  create_clock -name ts_main_clk -period 37.0  [get_ports ts_main_clk]
  create_clock -name ts_ens_clk  -period 37.0  [get_ports ts_ens_clk]
  create_clock -name spi_sclk    -period 100.0 [get_ports spi_sclk]
  create_generated_clock -name ts_out_clk -source [get_ports clk] -divide_by 4 \
    [get_ports ts_out_clk]
}
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls by mode
# ----------------------------------------------------------------------------
if {$constraint_mode eq "shift"} {
  # Scan shift runs with test mode and scan enable held high, so every
  # clock mux selects clk and every synchronized reset is bypassed.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  # The reset stays released while the chains shift, because the test
  # bypass hands rst_n to every register.
  set_case_analysis 1 [get_ports rst_n]
} elseif {$constraint_mode eq "capture"} {
  # Scan capture holds test mode high, so the clock muxes and reset bypasses
  # stay as in shift, and scan enable low, so every scan flop loads its
  # functional input.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode in {func bist view}} {
  # Functional and BIST timing hold both test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow leaves scan enable free so that shift paths get hold
  # repair, and holds test mode low so that each clock mux passes its own
  # clock.
  set_case_analysis 0 [get_ports test_mode]
}

if {$constraint_mode eq "bist"} {
  # The BIST enable register stays set for the whole March test, so the
  # macros' BIST ports are timed and the functional ones are held off.
  set_case_analysis 1 [get_pins -hierarchical {*bist_enable$*/Q}]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Timing views are written without a driving cell, which the model would
# count into every arc.
if {$constraint_mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
}
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan shift and capture: every port against clk
# ----------------------------------------------------------------------------
if {$constraint_mode in {shift capture}} {
  set tester_inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni {clk test_mode scan_en rst_n}} {
      lappend tester_inputs $port
    }
  }
  set_input_delay  -clock clk -max 15.0 $tester_inputs
  set_input_delay  -clock clk -min 2.0  $tester_inputs
  set_output_delay -clock clk -max 20.0 [all_outputs]
  set_output_delay -clock clk -min 0.0  [all_outputs]

  # In capture the reset bypasses hand rst_n to every register. The tester
  # drives it with the other inputs, so it is timed against clk in the same
  # way and keeps its recovery and removal checks.
  if {$constraint_mode eq "capture"} {
    set_input_delay -clock clk -max 15.0 [get_ports rst_n]
    set_input_delay -clock clk -min 2.0  [get_ports rst_n]
  }

  # Nothing below applies in test modes, where every interface runs on clk.
  return
}

# ----------------------------------------------------------------------------
# Main-service and ensemble TS inputs
# ----------------------------------------------------------------------------
set main_in [get_ports {ts_main_data[*] ts_main_valid ts_main_sync}]
set_input_delay -clock ts_main_clk -max 15.0 $main_in
set_input_delay -clock ts_main_clk -min 2.0  $main_in

set ens_in [get_ports {ts_ens_data[*] ts_ens_valid ts_ens_sync}]
set_input_delay -clock ts_ens_clk -max 15.0 $ens_in
set_input_delay -clock ts_ens_clk -min 2.0  $ens_in

# Outside shift mode the main-service data pins reach clk registers only
# through the scan inputs of the chain heads, which scan_en holds off in
# functional and BIST use. Those heads are timed in shift mode, where the
# pins are inputs of clk. Here they keep a bound of one TS clock period from
# the TS clock edge, the board's 15 ns included, in place of the core period
# of the other crossings.
set_max_delay 37.0 -ignore_clock_latency -from [get_ports {ts_main_data[*]}] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Output TS and frame pulse, against the forwarded clock at its pin
# ----------------------------------------------------------------------------
set ts_out [get_ports {ts_out_data[*] ts_out_valid ts_out_sync frame_pulse}]
set_output_delay -clock ts_out_clk -max 20.0 $ts_out
set_output_delay -clock ts_out_clk -min 0.0  $ts_out

# The output registers load only at the clk edge one period after the
# divided clock rises, so their data have three clk periods to the next
# forwarded edge and change a whole clk period after the last one. The
# testbench asserts that the output phase is high in exactly the clk cycle
# before that load.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_clocks ts_out_clk]
set_multicycle_path -hold  -start 3 -from [get_clocks clk] -to [get_clocks ts_out_clk]

# The forwarded clock's port is the source of ts_out_clk, so this delay
# only keeps the port constrained. The receiver needs each bit's window at
# the pins against the forwarded edge, which the budgets above check. The
# bits that follow an edge are launched one core period after it, so the
# edge may reach its pin up to two core periods after its clk edge. The
# board-timing sheet gives the clock's delay to its pin.
set_output_delay -clock clk -max [expr {-$core_period}] [get_ports ts_out_clk]
set_output_delay -clock clk -min 0.0 [get_ports ts_out_clk]

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------
set_input_delay  -clock spi_sclk -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_sclk -min 0.0  [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# spi_cs_n also reaches clk through the select's two-flop synchronizer, which
# only learns that the select has been high since the chip reset. Like the
# other crossings that path is bounded to one core period, counted from the
# end of the select's input delay.
set_max_delay [expr {45.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Interrupt and status, against clk at its pin
# ----------------------------------------------------------------------------
set_output_delay -clock clk -max 1.0 [get_ports {irq status}]
set_output_delay -clock clk -min 0.0 [get_ports {irq status}]

# ----------------------------------------------------------------------------
# Reset and scan enable
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the reset synchronizers, which
# assert at once and release on their own clocks. Its paths are bounded to
# one core period instead of being timed against clk.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

if {$constraint_mode eq "flow"} {
  set_input_delay -clock clk -max 2.0 [get_ports scan_en]
  set_input_delay -clock clk -min 2.0 [get_ports scan_en]

  # With scan_en free, the chain tails in the TS and SPI domains reach the
  # output pins through the scan-out muxes. Those paths exist only in shift,
  # where every domain runs on clk and the shift constraints time them, so
  # the layout flow leaves them out of its setup and hold repair. The clocks
  # have no common period, so a hold check here asks for the forwarded
  # clock's whole delay to its pin, which the repair paid with delay cells
  # on the functional output path.
  foreach other {ts_main_clk ts_ens_clk spi_sclk} {
    set_false_path -from [get_clocks $other] -to [get_clocks ts_out_clk]
  }
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Each receiver FIFO passes Gray pointers and reset handshakes both ways
# between its TS clock and clk, and the SPI port hands words to clk in a
# holding register and read data back. Every crossing is bounded to one
# core period, so that a pointer's bits arrive within one capturing edge,
# and has no hold check between the unrelated edges.
foreach other {ts_main_clk ts_ens_clk spi_sclk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $other] -to [get_clocks clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
}

# The TS and SPI domains exchange nothing in use, but the scan chains,
# stitched by location, pass from one to another. Those scan-data paths are
# timed on clk in shift mode, where every domain runs on it. Here they take
# the crossings' bound, since their clocks have no common edge and the
# nearest pair of edges would leave them under a nanosecond.
foreach from {ts_main_clk ts_ens_clk spi_sclk} {
  foreach to {ts_main_clk ts_ens_clk spi_sclk} {
    if {$from ne $to} {
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
