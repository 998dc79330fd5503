# ==============================================================================
# check_floorplan.mk : floorplan and scan check of each level, failing case
# ==============================================================================

FLOORPLAN_BAD  = tests/cases/floorplan_bad
FLOORPLAN_LOG  = $(CURDIR)/build/herschelite/floorplan_bad.log
CHIP_FLOORPLAN = $(CURDIR)/build/herschelite/results/ihp-sg13g2/herschelite/base/2_floorplan.def

.PHONY: check-floorplan-herschelite check-floorplan-tx_model check-floorplan-bad floorplan-bad-case \
        check-floorplan-eco check-floorplan-eco-bad

# The chip is judged on its legal placement. Before the detailed placement
# its cells still stand in the macros' keep-outs.
check-floorplan-herschelite:
	python3 scripts/check_floorplan.py $(CURDIR)/build/herschelite/placed.def \
	  --config flow/herschelite/config.mk

check-floorplan-tx_model:
	python3 scripts/check_floorplan.py $(CURDIR)/build/tx_model/placed.def \
	  --config flow/tx_model/config.mk

# The case must fail, each of its edits with the line written for it.
check-floorplan-bad:
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@TX_MODEL_VIEWS=$(CURDIR)/$(FLOORPLAN_BAD) python3 scripts/check_floorplan.py \
	  $(FLOORPLAN_BAD)/floorplan_bad.def --only macros,pads > $(FLOORPLAN_LOG); \
	status=$$?; cat $(FLOORPLAN_LOG); \
	if [ $$status -ne 1 ]; then echo "floorplan_bad: exit $$status where 1 was expected"; exit 1; fi; \
	grep -v '^#' $(FLOORPLAN_BAD)/expected.txt | while read -r line; do \
	  grep -qF "$$line" $(FLOORPLAN_LOG) || { echo "floorplan_bad: no '$$line'"; exit 1; }; \
	done || exit 1; \
	echo "floorplan_bad: failed as it must"

# Written again only when the floorplan changes
floorplan-bad-case:
	python3 tests/make_floorplan_bad.py $(CHIP_FLOORPLAN) $(CURDIR)/build/tx_model/views/tx_model.lef

# ------------------------------------------------------------------------------
# Revision 0x11
# ------------------------------------------------------------------------------
# The change has no placement of its own, since every cell stands where
# release 1.0 placed it. The routed DEF of the change holds that placement
# and the changed nets, which the scan part must see. The filled DEF adds
# only metal fill, which the check does not read, at three times the size.
FLOORPLAN_ECO_DEF   ?= $(CURDIR)/build/eco/layout/final.def
FLOORPLAN_OFF_CHAIN ?= $(CURDIR)/eco/off_chain.txt
FLOORPLAN_ECO_BAD   := $(CURDIR)/build/floorplan/eco_bad

check-floorplan-eco:
	python3 scripts/check_floorplan.py $(FLOORPLAN_ECO_DEF) --config flow/herschelite/config.mk \
	  --off-chain $(FLOORPLAN_OFF_CHAIN)

# Each faulty list must fail the scan part with the line given, as in
# check-scan-eco-bad.
floorplan_eco_case = python3 scripts/check_floorplan.py $(FLOORPLAN_ECO_DEF) --config flow/herschelite/config.mk \
  --only scan --off-chain $(FLOORPLAN_ECO_BAD)/$(1).txt > $(FLOORPLAN_ECO_BAD)/$(1).log 2>&1; \
  status=$$?; grep '^FAIL\|^NOTE scan: [0-9]* flops without' $(FLOORPLAN_ECO_BAD)/$(1).log; \
  if [ $$status -ne 1 ]; then echo "check-floorplan-eco-bad: $(1) ended with exit $$status, 1 expected"; exit 1; fi; \
  if ! grep -q '$(2)' $(FLOORPLAN_ECO_BAD)/$(1).log; then echo "check-floorplan-eco-bad: $(1) failed without '$(2)'"; exit 1; fi; \
  echo "check-floorplan-eco-bad: $(1) failed as it must"

check-floorplan-eco-bad:
	@mkdir -p $(FLOORPLAN_ECO_BAD)
	@python3 tests/make_off_chain_bad.py $(FLOORPLAN_OFF_CHAIN) $(FLOORPLAN_ECO_DEF) $(FLOORPLAN_ECO_BAD)
	@$(call floorplan_eco_case,empty,^FAIL scan: .* 1 without a scan input)
	@$(call floorplan_eco_case,absent,^FAIL scan: [^ ]* is listed off the chains but is not in the design)
	@$(call floorplan_eco_case,chained,^FAIL scan: [^ ]* is listed off the chains but stands on a chain)
