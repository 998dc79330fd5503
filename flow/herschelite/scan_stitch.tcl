# ==============================================================================
# scan_stitch.tcl : eight scan chains, two through tx_model
# ==============================================================================

# The bond pads fix every port, so the flow skips its first placement. It is
# run here all the same, because the chains are ordered by place.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Chains run south to north. The two southern ones pass through tx_model in
# the southeast, and each tail reaches its output pad through a mux that
# scan_en switches.
set ::scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set spec [dict create \
    in     [list pin u_pad_ts_main_data_$chain p2c] \
    out    [list pin u_pad_ts_out_data_$chain c2p] \
    select {pin u_pad_scan_en p2c}]
  if {$chain < 2} {
    dict set spec through [list u_tx_model "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  lappend ::scan_chains $spec
}
# A chain may not end on a synchronizer's first stage, nor on an output
# register, whose pad's scan-out mux would then take it on both inputs.
set ::scan_not_last {*stage1* *ts_out_data*}
set ::scan_strip    40
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# the tail muxes are new cells, so their supply pins need joining
global_connect
