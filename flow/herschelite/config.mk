# ==============================================================================
# config.mk : chip-level layout settings, herschelite
# ==============================================================================

# The root is fixed here, while this file is the last one read.
ifeq ($(origin PROJECT_ROOT),undefined)
  export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif

export DESIGN_NAME     = herschelite
export DESIGN_NICKNAME = herschelite
MACROS                 = RM_IHPSG13_1P_2048x64_c2_bm_bist \
                         RM_IHPSG13_1P_1024x64_c2_bm_bist \
                         RM_IHPSG13_2P_1024x32_c2_bm_bist
include $(PROJECT_ROOT)/tools/flow.mk

CHIP_FLOW = $(PROJECT_ROOT)/flow/herschelite

# ------------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------------
# The partition's GDS is its filled one, whose fill the chip's fill leaves
# in place.
TX_MODEL_VIEWS  ?= $(PROJECT_ROOT)/build/tx_model/views
TX_MODEL_GDS    ?= $(PROJECT_ROOT)/build/tx_model/final.gds

export ADDITIONAL_LEFS      += $(TX_MODEL_VIEWS)/tx_model.lef
export ADDITIONAL_GDS       += $(TX_MODEL_GDS)
export ADDITIONAL_SLOW_LIBS += $(TX_MODEL_VIEWS)/tx_model_slow.lib
export ADDITIONAL_FAST_LIBS += $(TX_MODEL_VIEWS)/tx_model_fast.lib
export ADDITIONAL_TYP_LIBS  += $(TX_MODEL_VIEWS)/tx_model_typ.lib

# The partition's routed layout and constraints, from which the tree steps
# measure its own clock insertion (tree_spread.tcl)
export PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/tx_model/results/ihp-sg13g2/tx_model/base
export PARTITION_SDC      = $(PROJECT_ROOT)/constraints/tx_model.sdc

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export VERILOG_FILES       = $(SYNTH_DIR)/herschelite.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/herschelite_flow.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)

# tx_model is synthesized on its own and read here as its timing view.
export SYNTH_BLACKBOXES = tx_model
export SYNTH_UNITS     = clock_reset ts_receiver frame_builder sccc_encoder group_formatter \
                         slot_scheduler packet_formatter output_formatter spi_port memory_bist
export SYNTH_VIEWS     ?= $(TX_MODEL_VIEWS)/tx_model_slow.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is 100 x 30.24 um, a whole number of sites (0.48) and rows (3.78)
# on each side. It holds 0.547 mm2 of cells after the scan swap (first
# synthesis), 3.023 mm2 of SRAMs and the 1.277 mm2 outline of tx_model, so
# 53.0% at the floorplan. From the die edge: 70 um seal ring, 70 um bond
# pad, 180 um I/O cell, and 42.88 um for the core ring and the pad wiring.
export DIE_AREA  = 0 0 3750 3750
export CORE_AREA = 362.88 362.88 3386.88 3386.88

export FOOTPRINT_TCL       = $(CHIP_FLOW)/pad_ring.tcl
export MAKE_TRACKS         = $(CHIP_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(CHIP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/macro_place.tcl
export PDN_TCL             = $(CHIP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(CHIP_FLOW)/pad_feed.tcl

# Keep-outs are drawn by the macro script, 40 um on pin edges only. The
# stock halo would add a soft 40 um on every edge.
export MACRO_PLACE_HALO = 0 0

# Pads stay as drawn. They are no buffers, and the ports need none.
export DONT_USE_CELLS   += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.50
export GPL_ROUTABILITY_DRIVEN        = 1
export GPL_TIMING_DRIVEN             = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHIP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(CHIP_FLOW)/spare_cells.tcl
export PRE_DETAIL_PLACE_TCL          = $(CHIP_FLOW)/gate_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The root buffer and the trunk are built before the tree, and the macro
# clock advance and timing repair after it.
export PRE_CTS_TCL  = $(CHIP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(CHIP_FLOW)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The hook after global routing trims the frame-store clock lead, pads the
# SPI inputs' hold and then runs the scan shift and capture hold repair of
# post_global_route.tcl.
export MIN_ROUTING_LAYER     = Metal2
export FASTROUTE_TCL         = $(CHIP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(CHIP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/store_lead.tcl
export NET_LAYERS_TCL        = $(PROJECT_ROOT)/tools/net_layers.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
# Each bond pad meets its I/O cell by abutment, with no wire, and the
# router's own extraction refuses such a net as open. The final report
# therefore times the routed design on estimates, and sign-off extracts the
# chip afresh.
override export RCX_RULES =
