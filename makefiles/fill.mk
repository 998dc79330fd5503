# ============================================================================
# fill.mk : density fill of both levels and the chip's seal ring
# ============================================================================
#
# Included by the repository Makefile. Each level is filled on its own GDS
# by scripts/density_fill.py, which writes the filled GDS and the routed DEF
# with the same metal fill as its FILLS section. Sign-off reads both.

FILL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FILL_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FILL_SCRIPT  := $(FILL_ROOT)/scripts/density_fill.py
FILL_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# Die and core of a level from its layout settings: x0 y0 x1 y1 in um
level_area = $(shell sed -n 's/^export $(2) *= *//p' $(FILL_ROOT)/flow/$(1)/config.mk)
FILL_ROW   := 3.78

.PHONY: fill-tx_model fill-herschelite gds-herschelite

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The partition fills Metal1 to TopMetal1, the layers of its own layout.
# TopMetal2 over it is the chip's, and so is the device fill around it.
TX_FILL    := $(FILL_ROOT)/build/tx_model
TX_RESULTS := $(TX_FILL)/results/ihp-sg13g2/tx_model/base

fill-tx_model: $(TX_FILL)/final.gds

$(TX_FILL)/final.gds $(TX_FILL)/filled.def &: $(TX_RESULTS)/6_final.gds $(TX_FILL)/final.def $(FILL_SCRIPT)
	$(FILL_PYTHON) $(FILL_SCRIPT) --input $(TX_RESULTS)/6_final.gds --top tx_model \
	  --output $(TX_FILL)/final.gds --top-layer TopMetal1 \
	  --row-origin $(word 2,$(call level_area,tx_model,CORE_AREA)) --row-pitch $(FILL_ROW) \
	  --def-in $(TX_FILL)/final.def --def-out $(TX_FILL)/filled.def

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------
# The chip's fill leaves Metal1 to TopMetal1 alone over the partition's
# outline, where the partition's own fill stands.
CHIP_BUILD   := $(FILL_ROOT)/build/herschelite
CHIP_RESULTS := $(CHIP_BUILD)/results/ihp-sg13g2/herschelite/base
CHIP_DIE     := $(call level_area,herschelite,DIE_AREA)
CHIP_CORE    := $(call level_area,herschelite,CORE_AREA)

fill-herschelite gds-herschelite: $(CHIP_BUILD)/final.gds

# Seal ring of the kit's own script, for the whole die
$(CHIP_BUILD)/gds/seal_ring.gds: $(FILL_ROOT)/flow/herschelite/config.mk
	mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(FILL_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 3,$(CHIP_DIE)) -rd height=$(word 4,$(CHIP_DIE)) -rd output=$@

# Seal ring and fill drawn into the chip's top cell
$(CHIP_BUILD)/final.gds $(CHIP_BUILD)/filled.def &: $(CHIP_RESULTS)/6_final.gds $(CHIP_BUILD)/final.def \
                                                  $(CHIP_BUILD)/gds/seal_ring.gds $(FILL_SCRIPT)
	$(FILL_PYTHON) $(FILL_SCRIPT) --input $(CHIP_RESULTS)/6_final.gds --top herschelite \
	  --output $(CHIP_BUILD)/final.gds --seal $(CHIP_BUILD)/gds/seal_ring.gds --device-fill \
	  --block tx_model:TopMetal1 \
	  --row-origin $(word 2,$(CHIP_CORE)) --row-pitch $(FILL_ROW) \
	  --def-in $(CHIP_BUILD)/final.def --def-out $(CHIP_BUILD)/filled.def
