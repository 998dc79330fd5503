# ============================================================================
# sheets.mk : generated timing sheets of the chip and their bad inputs
# ============================================================================
#
# Included by the repository Makefile after makefiles/checks.mk, whose kit
# views and chip inputs the sheets share. doc-board-timing,
# doc-board-timing-100 and doc-clock write their documents under doc/.
# board-timing-bad and doc-clock-bad run the generators on bad inputs and
# fail unless each refuses with exit 2.

ifndef CHECKS_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))checks.mk
endif

SHEETS_BUILD ?= $(CHECKS_ROOT)/build/sheets

# ----------------------------------------------------------------------------
# Board timing
# ----------------------------------------------------------------------------
# One sheet a grade, each from a finished sign-off run of the chip at that
# grade with its own configuration, which gives the sheet its period. A run
# without its summary or without a mode's reports needs
# BOARD_TIMING_OPTIONS=--incomplete-run, and the sheet then says what was
# absent.
BOARD_TIMING_RUN         ?= $(CHIP_TOP)
BOARD_TIMING_CONFIG      ?= signoff/herschelite.toml
BOARD_TIMING_RUN_100     ?= $(CHIP_TOP_100)
BOARD_TIMING_CONFIG_100  ?= signoff/herschelite_100.toml
BOARD_TIMING_TOOL        ?= openroad
BOARD_TIMING_OPTIONS     ?=
BOARD_TIMING_BAD          = $(SHEETS_BUILD)/bad/board_timing

board_timing = $(PYTHON) $(CHECKS_ROOT)/scripts/board_timing.py --config $(or $(1),$(BOARD_TIMING_CONFIG)) \
                 --tool $(BOARD_TIMING_TOOL) --jobs 4

.PHONY: doc-board-timing doc-board-timing-100 board-timing-bad doc-clock doc-clock-bad

doc-board-timing:
	cd $(CHECKS_ROOT) && $(board_timing) --run $(BOARD_TIMING_RUN) --work $(SHEETS_BUILD)/board_timing \
	  --output doc/board_timing.rst $(BOARD_TIMING_OPTIONS)

doc-board-timing-100:
	cd $(CHECKS_ROOT) && $(call board_timing,$(BOARD_TIMING_CONFIG_100)) --run $(BOARD_TIMING_RUN_100) \
	  --work $(SHEETS_BUILD)/board_timing_100 --output doc/board_timing_100.rst $(BOARD_TIMING_OPTIONS)

# Each bad run is the real one linked file by file, with one report spoiled:
# a timing table cut short, a constraint line the sheet cannot read, and a
# missing table. The real run is also given with the 100 MHz configuration,
# once whole and once without its summary, so that only its constraints
# show the grade. Each must be refused before any timing session starts.
board_timing_cases = "cut:$(BOARD_TIMING_CONFIG):no end record" \
                     "unparsed:$(BOARD_TIMING_CONFIG):unparsed line" \
                     "missing:$(BOARD_TIMING_CONFIG):sta.tsv is missing" \
                     "grade:$(BOARD_TIMING_CONFIG_100):not of herschelite_100" \
                     "grade_summary:$(BOARD_TIMING_CONFIG_100):time clk at 11.76 ns"

board-timing-bad:
	rm -rf $(BOARD_TIMING_BAD)
	mkdir -p $(BOARD_TIMING_BAD)
	for case in cut unparsed missing grade grade_summary; do \
	  cp -rs $(abspath $(BOARD_TIMING_RUN)) $(BOARD_TIMING_BAD)/$$case || exit 1; \
	done
	cd $(BOARD_TIMING_BAD)/cut/timing/func/$(CHIP_SLOW) && \
	  head -n 2000 $$(readlink sta.tsv) > sta.cut && mv sta.cut sta.tsv
	cd $(BOARD_TIMING_BAD)/unparsed/timing/shift/$(CHIP_FAST) && \
	  { cat $$(readlink effective.sdc); echo 'set_clock_latency_budget 0.5 [get_clocks {clk}]'; } > sdc.new && \
	  mv sdc.new effective.sdc
	rm $(BOARD_TIMING_BAD)/missing/timing/func/$(CHIP_FAST)/sta.tsv
	rm $(BOARD_TIMING_BAD)/grade_summary/report.json
	@cd $(CHECKS_ROOT) && for case in $(board_timing_cases); do \
	  name=$${case%%:*}; config=$${case#*:}; config=$${config%%:*}; reason=$${case##*:}; \
	  $(call board_timing,$$config) --run $(BOARD_TIMING_BAD)/$$name --work $(BOARD_TIMING_BAD)/$$name.work \
	    --output $(BOARD_TIMING_BAD)/$$name.rst --incomplete-run > $(BOARD_TIMING_BAD)/$$name.log 2>&1; \
	  status=$$?; cat $(BOARD_TIMING_BAD)/$$name.log; \
	  if [ $$status -ne 2 ] || ! grep -q "$$reason" $(BOARD_TIMING_BAD)/$$name.log; then \
	    echo "board-timing-bad: expected exit 2 ($$reason) on the $$name run, got $$status"; exit 1; \
	  fi; \
	  if [ -e $(BOARD_TIMING_BAD)/$$name.rst ]; then \
	    echo "board-timing-bad: a sheet was written from the $$name run"; exit 1; \
	  fi; \
	  echo "board-timing-bad: failed as expected on the $$name run with $$config ($$reason)"; \
	done

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
CHIP_TYP = typ_1p20V_25C

CHECK_LIBS_typ = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

SHEET_ENV = $(CHIP_ENV) \
            CHECK_CORNERS="slow typ fast" \
            CHECK_LIBS_typ="$(CHECK_LIBS_typ)" \
            CHECK_SPEF_typ="- $(CHIP_TOP)/parasitics/$(CHIP_TYP).spef u_tx_model $(CHIP_BLOCK)/parasitics/$(CHIP_TYP).spef" \
            SHEET_CORNER_LABELS="$(CHIP_SLOW) $(CHIP_TYP) $(CHIP_FAST)" \
            SHEET_MODES="func constraints/herschelite_func.sdc shift constraints/herschelite_shift.sdc"

doc-clock:
	@cd $(CHECKS_ROOT) && env $(SHEET_ENV) CHECK_OUT=$(SHEETS_BUILD)/clock SHEET_DOC=doc/clock_report.rst \
	  $(CHECK_TOOL) -exit -no_init -threads 1 scripts/clock_sheet.tcl

# The partition's typical parasitics are missing, so no sheet may be written.
doc-clock-bad:
	@mkdir -p $(SHEETS_BUILD)/bad
	@rm -f $(SHEETS_BUILD)/bad/clock_report.rst
	@cd $(CHECKS_ROOT) && env $(SHEET_ENV) CHECK_OUT=$(SHEETS_BUILD)/bad/clock \
	  CHECK_SPEF_typ="- $(CHIP_TOP)/parasitics/$(CHIP_TYP).spef u_tx_model $(SHEETS_BUILD)/bad/missing.spef" \
	  SHEET_DOC=$(SHEETS_BUILD)/bad/clock_report.rst $(CHECK_TOOL) -exit -no_init scripts/clock_sheet.tcl; \
	  $(call expect,2,partition parasitics missing)
	@if [ -e $(SHEETS_BUILD)/bad/clock_report.rst ]; then echo "doc-clock-bad: a sheet was written"; exit 1; fi
