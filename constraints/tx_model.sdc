# ============================================================================
# tx_model.sdc : transmitter model partition constraints, all modes
# ============================================================================
#
# Port budgets
#
# Every port is timed against the mean clock arrival at the partition's own
# registers, which the chip's tree balances with its other registers. A
# chip-level path to or from a partition pin starts or ends at a core
# register up to about 2.4 mm away (the group memory formatters along the
# north edge to the partition's north-west corner). Buffered every 300 um
# it costs about 0.2 ns a segment at the slow corner, 1.6 ns in all, and
# with 0.5 ns of clock-to-output or setup and 0.35 ns of skew about 2.5 ns,
# a fifth of the period. The chip is given twice that, so that one level of
# logic can stand on either side of the boundary:
#
#   input arrival     0.40 T  (4.70 ns at 85 MHz), earliest 0
#   output required   0.40 T  before the edge, hold 0 after it
#   inside            0.60 T less uncertainty, 6.71 ns
#
# The outputs see a load of 0.06 pF, the first 300 um of chip wire
# (0.17 fF/um) and one buffer, because the chip's repair buffers the rest.

source /opt/signoff/sdc.tcl

if {![info exists constraint_mode]} {
  set constraint_mode func
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The 85 MHz grade's period, unless a grade's file has set its own
if {![info exists core_period]} {
  set core_period 11.76
}
if {$constraint_mode eq "shift"} {
  set period 50.0
} else {
  set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls by mode
# ----------------------------------------------------------------------------
if {$constraint_mode eq "shift"} {
  # Scan shift runs with test mode and scan enable both held high.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$constraint_mode in {func bist}} {
  # Functional and BIST timing hold both test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow leaves scan enable free so that shift paths get hold
  # repair, and holds test mode low as in functional mode.
  set_case_analysis 0 [get_ports test_mode]
}

if {$constraint_mode eq "bist"} {
  # The BIST enable register stays set for the whole March test, so the
  # macros' BIST ports are timed and the functional ones are held off.
  set_case_analysis 1 [get_pins {u_memory_bist/bist_en$*/Q}]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Timing views are written without a driving cell, which the model would
# otherwise count into every arc.
if {$constraint_mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
}
set_load 0.06 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces, against the mean clock arrival
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]
set arrival  [expr {0.40 * $period}]
set required [expr {0.40 * $period}]

# Reset, already synchronized to clk on the chip
set_input_delay {*}$outside -max $arrival [get_ports rst_n]
set_input_delay {*}$outside -min 0.0      [get_ports rst_n]

# Merged stream in
set stream_in [get_ports {in_data[*] in_valid in_sop in_field_start in_mhe in_group_start in_init}]
set_input_delay  {*}$outside -max $arrival  $stream_in
set_input_delay  {*}$outside -min 0.0       $stream_in
set_output_delay {*}$outside -max $required [get_ports in_ready]
set_output_delay {*}$outside -min 0.0       [get_ports in_ready]

# Chosen initialization bytes out
set fix_out [get_ports fix_*]
set_output_delay {*}$outside -max $required $fix_out
set_output_delay {*}$outside -min 0.0       $fix_out

# Configuration and status
set_input_delay  {*}$outside -max $arrival  [get_ports cfg_*]
set_input_delay  {*}$outside -min 0.0       [get_ports cfg_*]
set_output_delay {*}$outside -max $required [get_ports sts_*]
set_output_delay {*}$outside -min 0.0       [get_ports sts_*]

# Memory BIST handshake
set_input_delay  {*}$outside -max $arrival  [get_ports bist_start]
set_input_delay  {*}$outside -min 0.0       [get_ports bist_start]
set_output_delay {*}$outside -max $required [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0       [get_ports {bist_done bist_fail}]

# Scan chains
set_input_delay  {*}$outside -max $arrival  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $required [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {scan_out[*]}]
if {$constraint_mode in {flow view}} {
  set_input_delay {*}$outside -max $arrival [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0      [get_ports scan_en]
}
