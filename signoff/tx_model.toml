# ============================================================================
# tx_model.toml : sign-off of the transmitter model partition
# ============================================================================

include = "signoff/tx_model.limits.toml"
design  = "designs/tx_model.json"

[files]
synth = "build/synth/tx_model/tx_model.v"
def   = "build/tx_model/filled.def"
gds   = "build/tx_model/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The partition is tested where it stands, in the chip's bench, so the chip's
# other macros and its pads need their views too.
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

# Unit bench at the partition's own ports, for what no chip pin shows
[[extra_bench]]
top      = "tx_model_tb"
files    = ["tb/tx_model_tb.sv"]
plusargs = ["+test=tx_stream", "+test=tx_adjacent", "+test=tx_enable", "+test=tx_reset", "+test=tx_bist",
            "+test=tx_bist_start"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tx_model_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tx_model_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tx_model_bist.sdc"]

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

# Power and drop
# The partition is tested where it stands, so its activity is that of the
# chip bench's workload run. Its supply is fed at its TopMetal1 pin straps,
# which the chip's TopMetal2 mesh crosses every 75.6 um.
# The specification's power and IR targets stand at the slow corner. A
# second run with -D power_corner=typ_1p20V_25C gives the typical power.
[vars]
power_corner = "slow_1p08V_125C"

[power]
workload = "test=workload"
mode     = "func"
corner   = "$power_corner"
