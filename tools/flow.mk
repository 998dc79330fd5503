# ============================================================================
# flow.mk : tool choice and settings shared by every level
# ============================================================================
#
# Included by the repository Makefile and by each level's flow config.mk.
# A level sets DESIGN_NAME and MACROS (the kit SRAMs it holds) before the
# include.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# Thread counts are pinned so that runs repeat exactly.
export NUM_CORES    = 4

# Synthesis: gatesyn runs tools/synth.tcl on the variables below.
SYNTH_EXE          ?= $(shell command -v gatesyn)
SYNTH_SCRIPT_FILE   = $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_COMMAND       = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# Place and route: laypnr takes OpenROAD's command line and Tcl. Its
# databases are its own, so layouts go to OpenROAD tools as DEF.
export OPENROAD_EXE ?= $(shell command -v laypnr)
export YOSYS_EXE    ?= $(shell command -v yosys)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export PLATFORM      = ihp-sg13g2
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SRAM views come from the kit itself, in every corner that is signed off.
export ADDITIONAL_LEFS      += $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Synthesis settings read by tools/synth.tcl
# ----------------------------------------------------------------------------
# A level's netlist lands in build/synth/LEVEL, where its layout flow reads
# it. The level may also set SYNTH_UNITS (modules kept whole for counting),
# SYNTH_BLACKBOXES and SYNTH_VIEWS (Liberty of hardened blocks).
export SYNTH_DIR    = $(PROJECT_ROOT)/build/synth/$(DESIGN_NAME)
export SYNTH_MACROS = $(MACROS)
export SYNTH_RESET  = rst_n

# ----------------------------------------------------------------------------
# Layout settings common to both levels
# ----------------------------------------------------------------------------
# Repair covers the slow and the fast corner, each with its macros' views.
export CORNERS            = slow fast
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

# The tree is built to the kit's fanout limit of 8. laypnr's tree builder
# spends skew on timing unless -max_skew bounds it, and these flags replace
# CTS_CLUSTER_SIZE and the rest.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25

# The chip's tree is built for power. Its clusters may span 150 um, so that
# a leaf gathers seven registers at the chip's register density, the leaves
# aim at 0.20 ns of slew at the slow corner (about 0.13 ns at typical)
# rather than the library pace of 0.084 ns, and the tree takes no
# inverters, whose input capacitance is three times a buffer's of the same
# drive. A leaf takes seven loads, one under the kit's fanout limit, so that a
# spare flip-flop or a moved clock pin can join any leaf.
ifeq ($(DESIGN_NAME),herschelite)
export CTS_ARGS = -sink_clustering_size 7 -sink_clustering_max_diameter 150 -max_slew 0.20 -no_inverters \
                  -max_skew 0.25
endif

# Port budgets follow the built tree, so timing repair after the tree runs
# in the level's POST_CTS_TCL once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
