# ============================================================================
# tx_model_common.toml : partition views, ports, benches and scan, both grades
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The chip bench runs as an extra bench, so the chip's other macros and its
# pads need their views too.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets of the partition, 40% of the period on each side of the
# boundary. Its outputs drive the first stretch of chip wire and one buffer,
# because no kit cell may drive the chip's 10 pF board load.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_8"
load_ff    = 60

# Chip bench, with the partition where it stands. It counts for coverage
# and mutants, but not at a release.
[[extra_bench]]
top      = "herschelite_tb"
files    = ["rtl/clock_mux.sv", "rtl/clock_reset.sv", "rtl/column_lane.sv", "rtl/frame_builder.sv",
            "rtl/group_address.sv", "rtl/group_formatter.sv", "rtl/herschelite.sv", "rtl/memory_bist.sv",
            "rtl/mhpp_core.sv", "rtl/output_formatter.sv", "rtl/packet_formatter.sv", "rtl/register_file.sv",
            "rtl/reset_mux.sv", "rtl/reset_sync.sv", "rtl/sccc_encoder.sv", "rtl/slot_scheduler.sv",
            "rtl/spi_port.sv", "rtl/spi_shift.sv", "rtl/sram_1p_1024x64.sv", "rtl/sram_1p_2048x64.sv",
            "rtl/sync_cell.sv", "rtl/ts_receiver.sv", "rtl/ts_receiver_fifo.sv", "tb/ts_source.sv",
            "tb/spi_master.sv", "tb/ts_sink.sv", "tb/herschelite_tb.sv"]
plusargs = ["+test=workload", "+test=p24_quarter", "+test=p36_mixed", "+test=groups", "+test=lost_sync", "+test=drop",
            "+test=soft_resets", "+test=reset_chip", "+test=bist", "+test=spi", "+test=test_mode"]

# Crossings
# No [[crossing]] entry is needed, because the partition has no asynchronous
# input. Its rst_n comes from the chip's reset synchronizer, so its release
# is timed here by recovery and removal against clk.

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement; the RTL declares the chain ports with the outputs tied low"
