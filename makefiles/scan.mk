# ============================================================================
# scan.mk : scan shift simulation of each level and its failing cases
# ============================================================================

SCAN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
SCAN_BAD   := $(SCAN_BUILD)/bad

# The netlist that is shifted:
#   placed   build/LEVEL/placed.def, written as Verilog by the router
#   final    build/LEVEL/final.def, the same way
#   signoff  build/signoff/LEVEL/layout/final.v, written by the sign-off command
SCAN_STAGE ?= placed

scan_netlist.placed  = $(SCAN_BUILD)/placed/$(1).v
scan_netlist.final   = $(SCAN_BUILD)/final/$(1).v
scan_netlist.signoff = $(SCAN_ROOT)/build/signoff/$(1)/layout/final.v

# The router writes the DEF as Verilog, so the script needs its binary.
ifndef OPENROAD_EXE
include $(SCAN_ROOT)/tools/flow.mk
endif
export OPENROAD_EXE

SCAN_SHIFT = $(SCAN_ROOT)/scripts/scan_shift.sh

.PHONY: check-scan check-scan-tx_model check-scan-herschelite check-scan-bad

check-scan: check-scan-tx_model check-scan-herschelite

check-scan-tx_model check-scan-herschelite: check-scan-%:
	$(SCAN_SHIFT) $* --stage $(SCAN_STAGE)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each case must end with the status given, and a broken chain must show in
# the simulation itself, not in the trace alone:
#   cut        one flop's scan input tied low
#   swap       two flops in different places exchange their scan inputs
#   ungated    the core reset request without its test-mode gate, so that
#              shifting a one through it resets the synchronizer flops
#   test_mode  shifted with test mode low, so that chain data reach the resets
#   spare      a spare flop clocked from the tree without scan, which the
#              trace must count, though no chain breaks
#   missing    a netlist that is not there, exit 2
scan_case = $(SCAN_SHIFT) herschelite --stage $(SCAN_STAGE) $(2) --name bad_$(1) > $(SCAN_BAD)/$(1).log 2>&1; \
  status=$$?; grep '^scan_chains: FAIL\|^scan shift: chain [0-9]* length\|^scan_shift: FAIL' $(SCAN_BAD)/$(1).log; \
  if [ $$status -ne $(3) ]; then echo "check-scan-bad: $(1) ended with exit $$status, $(3) expected"; exit 1; fi

scan_broken = if ! grep -q '^scan shift: chain [0-9]* length .*, [1-9][0-9]* mismatches' $(SCAN_BAD)/$(1).log; then \
  echo "check-scan-bad: $(1) failed without a chain mismatch in the simulation"; exit 1; fi; \
  echo "check-scan-bad: $(1) failed as it must"

check-scan-bad:
	@mkdir -p $(SCAN_BAD)
	@$(SCAN_SHIFT) herschelite --stage $(SCAN_STAGE) --netlist-only
	@python3 $(SCAN_ROOT)/tests/make_scan_bad.py $(call scan_netlist.$(SCAN_STAGE),herschelite) $(SCAN_BAD)
	@$(call scan_case,cut,--netlist $(SCAN_BAD)/cut.v,1); $(call scan_broken,cut)
	@$(call scan_case,swap,--netlist $(SCAN_BAD)/swap.v,1); $(call scan_broken,swap)
	@$(call scan_case,ungated,--netlist $(SCAN_BAD)/ungated.v,1); $(call scan_broken,ungated)
	@$(call scan_case,test_mode,--test-mode-low,1); $(call scan_broken,test_mode)
	@$(call scan_case,spare,--netlist $(SCAN_BAD)/spare.v,1); \
	  if ! grep -q '^scan_chains: FAIL .* 1 flops or latches without scan' $(SCAN_BAD)/spare.log; then \
	    echo "check-scan-bad: spare failed without the flop counted"; exit 1; fi; \
	  echo "check-scan-bad: spare failed as it must"
	@rm -f $(SCAN_BAD)/missing.v
	@$(call scan_case,missing,--netlist $(SCAN_BAD)/missing.v,2); echo "check-scan-bad: missing failed as it must"
