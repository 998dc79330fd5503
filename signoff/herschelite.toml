# ============================================================================
# herschelite.toml : sign-off of the chip level, 85 MHz grade
# ============================================================================

include  = ["signoff/herschelite.limits.toml", "signoff/herschelite_logic.toml"]
design   = "design.json"
patience = 3

# The pad ring's cells need their LEFs beside the kit's own
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[files]
synth = "build/synth/herschelite/herschelite.v"
def   = "build/herschelite/filled.def"
gds   = "build/herschelite/final.gds"

# Modes
# Shift and capture run at the tester's 50 ns in both grades.
[[mode]]
name = "func"
sdc  = ["constraints/herschelite_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/herschelite_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/herschelite_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/herschelite_capture.sdc"]

# Pad views by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "tx_model"
lef  = "build/tx_model/views/tx_model.lef"
gds  = "build/tx_model/final.gds"
lib  = { slow = "build/tx_model/views/tx_model_slow.lib", typical = "build/tx_model/views/tx_model_typ.lib", fast = "build/tx_model/views/tx_model_fast.lib" }
# The partition's 85 MHz run, named here since both grades' runs of the
# partition stand under the build folder: left unnamed, a run that starts
# after tx_model_100's counted the partition at its 100 MHz power.
report = "build/signoff/tx_model/report.json"

# Output pads
# The output pads drive the specification's 10 pF board load. Their Liberty
# limits (2.1 pF and 1.2 ns at the slow corner) lie below any board load,
# while their delay tables reach 10 to 30 pF, so each is held to its tables.
[[timing.macro_pin]]
name   = ["u_pad_ts_out_*/pad", "u_pad_frame_pulse/pad", "u_pad_irq/pad", "u_pad_status/pad", "u_pad_spi_miso/pad"]
reason = "the pads drive the specification's 10 pF board load, above their Liberty capacitance and slew limits but inside their delay tables"

# Power
# The workload run of the chip bench gives the activity. The supplies are
# fed at the core supply pads.
# The specification's power and IR targets stand at the slow corner. A
# second run with -D power_corner=typ_1p20V_25C gives the typical power,
# and a third with -D power_workload=test=bist -D power_mode=bist the drop
# and current of at-speed BIST.
[vars]
power_corner   = "slow_1p08V_125C"
power_workload = "test=workload"
power_mode     = "func"

[power]
workload = "$power_workload"
mode     = "$power_mode"
corner   = "$power_corner"

# Release 1.2 cut the workload power by a fifth from release 1.1's
# 22.41 mW at the slow corner, tx_model included, and each grade keeps it.
[[goal]]
figure = "power_mw"
max    = 17.9

# Decks
# The chip has about 40,000 cells, so the kit's extra rules are left out as
# at a release, which keeps a whole run within the hour.
[decks]
extra_rules = false

