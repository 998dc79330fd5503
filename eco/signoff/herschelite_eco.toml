# ============================================================================
# herschelite_eco.toml : sign-off of revision 0x11 on spare cells
# ============================================================================

include  = ["signoff/herschelite.limits.toml", "signoff/herschelite_logic.toml"]
design   = "$eco_design"
patience = 3

# The pad ring's cells need their LEFs beside the kit's own
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The patched RTL's synthesis and the patched layout. make eco-bench-bad-netlist
# points them at release 1.0's, to run the patched bench on its netlists.
[files]
synth = "$eco_synth"
def   = "$eco_def"
gds   = "$eco_gds"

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

# Output pads
[[timing.macro_pin]]
name   = ["u_pad_ts_out_*/pad", "u_pad_frame_pulse/pad", "u_pad_irq/pad", "u_pad_status/pad", "u_pad_spi_miso/pad"]
reason = "the pads drive the specification's 10 pF board load, above their Liberty capacitance and slew limits but inside their delay tables"

# Power
[vars]
power_corner = "slow_1p08V_125C"
eco_design   = "build/eco/design.json"
eco_synth    = "build/eco/synth/herschelite.v"
eco_def      = "build/eco/layout/filled.def"
eco_gds      = "build/eco/layout/final.gds"

[power]
workload = "test=workload"
mode     = "func"
corner   = "$power_corner"

# Decks
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Every cell of the released layout keeps its master and place, fill cells
# included. The frozen check holds the listed layers unchanged, so the list
# holds every layer above Metal4. The change may touch Metal1 to Metal4 and
# Via1 to Via3, where the 23 changed nets lose their old wires and are
# routed anew on Metal2 and Metal3, and no other net may be rerouted.
[frozen]
start  = "build/herschelite/filled.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 7 new nets, 10 nets of the design that gain or lose a pin and 6 tie
# nets that spare pins leave. On the filled DEFs the check counts one more
# than these 23, whose net entries are the only ones that differ. The other
# difference of the two DEFs is the fill that the fill step redraws around
# the new wires on Metal2 to Metal4.
[[goal]]
figure = "nets_rerouted"
max    = 24
