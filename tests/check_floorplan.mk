# ==============================================================================
# check_floorplan.mk : floorplan and scan check of each level, failing case
# ==============================================================================

FLOORPLAN_BAD  = tests/cases/floorplan_bad
FLOORPLAN_LOG  = $(CURDIR)/build/herschelite/floorplan_bad.log
CHIP_FLOORPLAN = $(CURDIR)/build/herschelite/results/ihp-sg13g2/herschelite/base/2_floorplan.def

.PHONY: check-floorplan-herschelite check-floorplan-tx_model check-floorplan-bad floorplan-bad-case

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
