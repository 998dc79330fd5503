# ============================================================================
# docs.mk : pad list, its failing cases, pad rule probe
# ============================================================================

DOCS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DOCS_LEF  := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef
DOCS_SRAM := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

PADS_DEF       ?= $(DOCS_ROOT)/build/herschelite/final.def
PADS_BLOCK_LEF ?= $(DOCS_ROOT)/build/tx_model/views/tx_model.lef
PADS_MACROS    := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                  RM_IHPSG13_2P_1024x32_c2_bm_bist
PADS_LEFS      := $(addprefix $(DOCS_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                  $(foreach macro,$(PADS_MACROS),$(DOCS_SRAM)/$(macro).lef) $(PADS_BLOCK_LEF)
DOCS_BUILD     := $(DOCS_ROOT)/build/docs
PADS_BAD       := $(DOCS_BUILD)/pads_bad

pad_list = openroad -python -no_init -no_splash -exit $(DOCS_ROOT)/scripts/pad_list.py \
  --def $(1) $(addprefix --lef ,$(PADS_LEFS)) --output $(2)

.PHONY: doc-pads pads-bad

doc-pads:
	@mkdir -p $(DOCS_BUILD)
	@$(call pad_list,$(PADS_DEF),$(DOCS_ROOT)/doc/pads.rst) > $(DOCS_BUILD)/pads.log 2>&1; \
	  status=$$?; grep '^pad_list:' $(DOCS_BUILD)/pads.log || tail -5 $(DOCS_BUILD)/pads.log; exit $$status

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each case must end with exit 1, every fault line given for it and no list
# written:
#   removed  the rst_n pad taken out of the layout with its connections
#   swapped  the rst_n pad (north) and the ts_ens_sync pad (south) trade places
pads_expect.removed = pad_list: FAIL rst_n: no pad, wanted on the north side|pad_list: FAIL north: 15 pads, 16 wanted|pad_list: FAIL 63 pads, 64 wanted
pads_expect.swapped = pad_list: FAIL rst_n: pad on the south side, the floorplan's side is north|pad_list: FAIL ts_ens_sync: pad on the north side, the floorplan's side is south

pads_remove = sed -E '/^    - u_pad_rst_n /d; s/ \( u_pad_rst_n [a-z0-9_]+ \)//g' $(PADS_DEF)

pads_swap = awk -v first=u_pad_rst_n -v second=u_pad_ts_ens_sync ' \
  NR == FNR { if ($$1 == "-" && ($$2 == first || $$2 == second)) place[$$2] = substr($$0, index($$0, "+")); next } \
  $$1 == "-" && $$2 == first  { sub(/\+.*/, place[second]) } \
  $$1 == "-" && $$2 == second { sub(/\+.*/, place[first]) } \
  { print }' $(PADS_DEF) $(PADS_DEF)

pads_case = rm -f $(PADS_BAD)/$(1).rst; \
  $(call pad_list,$(PADS_BAD)/$(1).def,$(PADS_BAD)/$(1).rst) > $(PADS_BAD)/$(1).log 2>&1; \
  status=$$?; grep '^pad_list:' $(PADS_BAD)/$(1).log; \
  if [ $$status -ne 1 ]; then echo "pads-bad: $(1) ended with exit $$status, 1 expected"; exit 1; fi; \
  if [ -e $(PADS_BAD)/$(1).rst ]; then echo "pads-bad: $(1) wrote a pad list"; exit 1; fi; \
  expected="$(pads_expect.$(1))"; IFS='|'; for line in $$expected; do \
    grep -qxF "$$line" $(PADS_BAD)/$(1).log || { echo "pads-bad: $(1) has no '$$line'"; exit 1; }; \
  done; \
  echo "pads-bad: $(1) failed as it must"

pads-bad:
	@mkdir -p $(PADS_BAD)
	@$(pads_remove) > $(PADS_BAD)/removed.def
	@$(pads_swap) > $(PADS_BAD)/swapped.def
	@$(call pads_case,removed)
	@$(call pads_case,swapped)
	@rm -f $(PADS_BAD)/removed.def $(PADS_BAD)/swapped.def

# ----------------------------------------------------------------------------
# Pad exit-length rule on the kit's own pad pairs
# ----------------------------------------------------------------------------
# Each I/O cell of the ring is paired with the flow's bond pad and with the
# kit's bond pad cell, and the kit's pad rules run on each pair alone. The
# counts show which markers of the chip's deck come from the pairs
# themselves.
PROBE_DIR   := $(DOCS_ROOT)/build/pad_probe
PROBE_DRC   := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
PROBE_KLAYOUT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout

# Markers by rule in one report: name, then each rule with its count
define probe_tally_text
import collections, re, sys
text = open(sys.argv[2]).read()
rules = collections.Counter(re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S))
if sum(rules.values()) != text.count("<item>"):
    sys.exit("pad-rule-probe: unparsed items in " + sys.argv[2])
total = sum(rules.values())
print("%-28s %4d  %s" % (sys.argv[1], total, " ".join("%s=%d" % item for item in sorted(rules.items()))))
endef
export probe_tally = $(probe_tally_text)

.PHONY: pad-rule-probe
pad-rule-probe:
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@PROBE_DIR=$(PROBE_DIR) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PROBE_KLAYOUT) \
	  klayout -n sg13g2 -zz -r $(DOCS_ROOT)/scripts/pad_rule_probe.py > $(PROBE_DIR)/build.log 2>&1
	@for gds in $(PROBE_DIR)/*.gds; do \
	  name=$$(basename $$gds .gds); \
	  $(or $(PYTHON_EXE),python3) $(PROBE_DRC) --path=$$gds --topcell=probe --table=pad \
	    --run_dir=$(PROBE_DIR)/$$name > $(PROBE_DIR)/$$name.log 2>&1; \
	  ls $(PROBE_DIR)/$$name/*.lyrdb > /dev/null || exit 1; \
	  $(or $(PYTHON_EXE),python3) -c "$$probe_tally" $$name $(PROBE_DIR)/$$name/*.lyrdb || exit 1; \
	done
