# ============================================================================
# herschelite_logic.toml : chip crossings and inserted logic, both grades
# ============================================================================

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tx_model/scan_in*" = 0 }
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement, with the scan outputs muxed onto ts_out_data and two chains run through the partition's scan inputs, which it reads only while scan_en is high"

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls, set before a test or functional session and never switched while the chip runs"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the pad reset reaches only the reset synchronizers, which assert at once and release on their own clocks"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.main_request", "u_core.u_clock_reset.ens_request"]
reason = "soft-reset and BIST hold requests of the receiver domains, registered on clk and taken by each receiver domain's own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.u_sync_core.u_sync.stage2", "u_core.u_clock_reset.u_sync_main.u_sync.stage2", "u_core.u_clock_reset.u_sync_ens.u_sync.stage2"]
reason = "a reset on either side of a receiver FIFO clears both pointers, through a synchronizer on each side"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clock_reset.u_sync_control.u_sync.stage2", "u_core.u_spi.serial_allowed"]
to     = ["u_core.u_spi.u_shift.*"]
reason = "the chip reset, released on clk, clears the SPI hand-off registers, which load only at edges 8 and 24 of a transfer; after the reset the serial side is held clear until spi_cs_n has been seen high on clk, so no transfer that could load them starts before both clears have released"

# ----------------------------------------------------------------------------
# Receiver FIFOs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx_main.u_fifo.wr_gray", "u_core.u_rx_main.u_fifo.rd_gray", "u_core.u_rx_ens.u_fifo.wr_gray", "u_core.u_rx_ens.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit through each two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx_main.u_fifo.g_entry[*].stored", "u_core.u_rx_ens.u_fifo.g_entry[*].stored"]
to     = ["u_core.u_rx_main.u_fifo.rd_data", "u_core.u_rx_ens.u_fifo.rd_data"]
reason = "FIFO entries, read only once the synchronized write pointer has passed them"

# ----------------------------------------------------------------------------
# SPI hand-off
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.u_shift.read_toggle", "u_core.u_spi.u_shift.write_toggle"]
reason = "one toggle per transfer word, each through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
reason = "the select, taken on clk through a two-flop synchronizer only to learn that it has been high since the chip reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.u_shift.read_address", "u_core.u_spi.u_shift.write_word"]
to     = ["u_core.u_spi.u_registers.read_address_held", "u_core.u_spi.u_registers.write_address", "u_core.u_spi.u_registers.write_data"]
reason = "words held on the serial side from their toggle for at least eight bit times, loaded on clk when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.u_registers.read_data"]
to     = ["u_core.u_spi.u_shift.shift_out"]
reason = "read data are loaded on clk within five cycles (59 ns) of the address toggle at edge 8 and hold until the next read; the serial side takes them at edge 16, eight spi_sclk periods (800 ns at 10 MHz) after the toggle"
