# ============================================================================
# checks.mk : the project's own checks and their expected failures
# ============================================================================
#
# Included by the repository Makefile after tools/flow.mk. Each check-NAME
# target exits non-zero when its figure fails or its inputs cannot be read.
# Each check-NAME-bad target runs the same script on a bad input and fails
# unless the script fails as it should: exit 1 for a missed figure, exit 2
# for a check that could not run.

CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
SIGNOFF_OUT  ?= $(CHECKS_ROOT)/build/signoff
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PYTHON       ?= python3

# The router's own binary runs the Tcl checks. It joins each level's
# parasitics across the partition boundary, which openroad -hier does not.
ifndef OPENROAD_EXE
include $(CHECKS_ROOT)/tools/flow.mk
endif
CHECK_TOOL ?= $(OPENROAD_EXE)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MACROS   = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                 RM_IHPSG13_2P_1024x32_c2_bm_bist

CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
             $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lef/$(macro).lef)

CHECK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Chip inputs, from the sign-off runs of both levels
# ----------------------------------------------------------------------------
CHIP_TOP    ?= $(SIGNOFF_OUT)/herschelite
CHIP_BLOCK   = $(SIGNOFF_OUT)/tx_model
CHIP_SLOW    = slow_1p08V_125C
CHIP_FAST    = fast_1p32V_m40C
PARTITION_LEF = $(CHECKS_ROOT)/build/tx_model/views/tx_model.lef

CHIP_ENV = CHECK_TOP=herschelite \
           CHECK_CORNERS="slow fast" \
           CHECK_CLOCK=clk \
           CHECK_UNIT_PARENTS=u_core \
           CHECK_LEFS="$(CHECK_LEFS)" \
           CHECK_LIBS_slow="$(CHECK_LIBS_slow)" \
           CHECK_LIBS_fast="$(CHECK_LIBS_fast)" \
           CHECK_NETLISTS="$(CHIP_TOP)/layout/final.v $(CHIP_BLOCK)/layout/final.v" \
           CHECK_SPEF_slow="- $(CHIP_TOP)/parasitics/$(CHIP_SLOW).spef u_tx_model $(CHIP_BLOCK)/parasitics/$(CHIP_SLOW).spef" \
           CHECK_SPEF_fast="- $(CHIP_TOP)/parasitics/$(CHIP_FAST).spef u_tx_model $(CHIP_BLOCK)/parasitics/$(CHIP_FAST).spef" \
           CHECK_SDC=constraints/herschelite_func.sdc \
           CHECK_MODES="func constraints/herschelite_func.sdc shift constraints/herschelite_shift.sdc bist constraints/herschelite_bist.sdc capture constraints/herschelite_capture.sdc"

# ----------------------------------------------------------------------------
# Parasitics with the density fill
# ----------------------------------------------------------------------------
# The sign-off command's extraction leaves the fill in each level's DEF out,
# so flat timing is run on the router's extraction of the filled DEFs. It
# takes the kit's nominal rules, and scales each corner's capacitance by the
# factor that the sign-off command gives that corner.
FILL_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_SCALES = $(CHIP_SLOW) 1.12 $(CHIP_FAST) 0.88
FILL_SPEF   = $(CHECKS_BUILD)/parasitics

fill_parasitics = cd $(CHECKS_ROOT) && env CHECK_LEFS="$(1)" CHECK_DEF=$(2) CHECK_OUT=$(3) \
  CHECK_RULES=$(FILL_RULES) CHECK_SCALES="$(FILL_SCALES)" \
  $(CHECK_TOOL) -exit -no_init scripts/fill_parasitics.tcl

FLAT_SPEF = CHECK_SPEF_slow="- $(FILL_SPEF)/herschelite/$(CHIP_SLOW).spef u_tx_model $(FILL_SPEF)/tx_model/$(CHIP_SLOW).spef" \
            CHECK_SPEF_fast="- $(FILL_SPEF)/herschelite/$(CHIP_FAST).spef u_tx_model $(FILL_SPEF)/tx_model/$(CHIP_FAST).spef"

# ----------------------------------------------------------------------------
# 100 MHz grade
# ----------------------------------------------------------------------------
# The grade shares the layout, so its flat timing reads the same filled
# parasitics with its own runs' netlists and its own func and bist
# constraints. Shift and capture run at the tester's period in both grades.
CHIP_TOP_100   = $(SIGNOFF_OUT)/herschelite_100
CHIP_BLOCK_100 = $(SIGNOFF_OUT)/tx_model_100

FLAT_100 = CHECK_NETLISTS="$(CHIP_TOP_100)/layout/final.v $(CHIP_BLOCK_100)/layout/final.v" \
           CHECK_SDC=constraints/herschelite_100_func.sdc \
           CHECK_MODES="func constraints/herschelite_100_func.sdc shift constraints/herschelite_shift.sdc bist constraints/herschelite_100_bist.sdc capture constraints/herschelite_capture.sdc"

# ----------------------------------------------------------------------------
# Bad inputs, written by tests/checks_bad/make_cases.py
# ----------------------------------------------------------------------------
BAD      = $(CHECKS_BUILD)/bad
BAD_TIME = $(BAD)/clock

BAD_ENV = CHECK_TOP=check_top \
          CHECK_CORNERS="slow fast" \
          CHECK_CLOCK=clk \
          CHECK_UNIT_PARENTS=u_core \
          CHECK_LEFS="$(CHECK_LEFS)" \
          CHECK_LIBS_slow="$(CHECK_LIBS_slow)" \
          CHECK_LIBS_fast="$(CHECK_LIBS_fast)" \
          CHECK_NETLISTS="$(BAD_TIME)/check_top.v $(BAD_TIME)/check_block.v" \
          CHECK_SPEF_slow="- $(BAD_TIME)/check_top.spef u_tx_model $(BAD_TIME)/check_block.spef" \
          CHECK_SPEF_fast="- $(BAD_TIME)/check_top.spef u_tx_model $(BAD_TIME)/check_block.spef" \
          CHECK_SDC=$(BAD_TIME)/check_func.sdc \
          CHECK_MODES="func $(BAD_TIME)/check_func.sdc shift $(BAD_TIME)/check_shift.sdc"

# A bad run must end with exactly the status given, else the target fails
expect = status=$$?; \
  if [ $$status -ne $(1) ]; then echo "$@: expected exit $(1) ($(2)), got $$status"; exit 1; fi; \
  echo "$@: failed as expected ($(2))"

.PHONY: checks checks-bad check-cases \
        check-reset check-reset-bad check-clock check-clock-bad check-parasitics check-parasitics-bad \
        check-flat check-flat-100 check-flat-bad check-current check-current-100 check-current-bist \
        check-current-bad check-grades check-grades-bad

checks: check-grades check-reset check-clock check-flat check-flat-100 check-current check-current-100 check-current-bist
checks-bad: check-grades-bad check-reset-bad check-clock-bad check-parasitics-bad check-flat-bad check-current-bad

check-cases:
	$(PYTHON) $(CHECKS_ROOT)/tests/checks_bad/make_cases.py $(BAD)

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------
check-reset:
	$(CHECKS_ROOT)/scripts/reset_sim.sh

check-reset-bad:
	@$(CHECKS_ROOT)/scripts/reset_sim.sh --no-reset; $(call expect,1,rst_n never asserted)
	@$(CHECKS_ROOT)/scripts/reset_sim.sh --mutant; $(call expect,1,ts_out_valid left without reset)

# ----------------------------------------------------------------------------
# Clock insertion, skew and hold buffers
# ----------------------------------------------------------------------------
check-clock:
	@cd $(CHECKS_ROOT) && env $(CHIP_ENV) CHECK_OUT=$(CHECKS_BUILD)/clock \
	  $(CHECK_TOOL) -exit -no_init scripts/clock_report.tcl

check-clock-bad: check-cases
	@cd $(CHECKS_ROOT) && env $(BAD_ENV) CHECK_OUT=$(BAD)/run/clock \
	  $(CHECK_TOOL) -exit -no_init scripts/clock_report.tcl; \
	  $(call expect,1,slow trunk and hold buffers over 10%)
	@cd $(CHECKS_ROOT) && env $(BAD_ENV) CHECK_OUT=$(BAD)/run/clock_missing \
	  CHECK_SPEF_fast="- $(BAD_TIME)/check_top.spef u_tx_model $(BAD_TIME)/missing.spef" \
	  $(CHECK_TOOL) -exit -no_init scripts/clock_report.tcl; \
	  $(call expect,2,partition parasitics missing)

# ----------------------------------------------------------------------------
# Parasitics of the filled layouts
# ----------------------------------------------------------------------------
CHIP_FILLED_DEF ?= build/herschelite/filled.def

check-parasitics:
	@$(call fill_parasitics,$(CHECK_LEFS),build/tx_model/filled.def,$(FILL_SPEF)/tx_model)
	@$(call fill_parasitics,$(CHECK_LEFS) $(PARTITION_LEF),$(CHIP_FILLED_DEF),$(FILL_SPEF)/herschelite)

# The routed DEF without its fill must be refused, and so must a missing one.
check-parasitics-bad:
	@$(call fill_parasitics,$(CHECK_LEFS),build/tx_model/final.def,$(BAD)/run/parasitics); \
	  $(call expect,2,a DEF without fill)
	@$(call fill_parasitics,$(CHECK_LEFS),$(BAD)/missing.def,$(BAD)/run/parasitics); \
	  $(call expect,2,a missing DEF)

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------
# Both levels are timed on the parasitics of their filled layouts, once at
# each grade.
check-flat: check-parasitics
	@cd $(CHECKS_ROOT) && env $(CHIP_ENV) $(FLAT_SPEF) CHECK_OUT=$(CHECKS_BUILD)/flat \
	  $(CHECK_TOOL) -exit -no_init scripts/flat_timing.tcl

check-flat-100: check-parasitics
	@cd $(CHECKS_ROOT) && env $(CHIP_ENV) $(FLAT_SPEF) $(FLAT_100) CHECK_OUT=$(CHECKS_BUILD)/flat_100 \
	  $(CHECK_TOOL) -exit -no_init scripts/flat_timing.tcl

check-flat-bad: check-cases
	@cd $(CHECKS_ROOT) && env $(BAD_ENV) CHECK_OUT=$(BAD)/run/flat \
	  $(CHECK_TOOL) -exit -no_init scripts/flat_timing.tcl; \
	  $(call expect,1,setup and hold missed)
	@cd $(CHECKS_ROOT) && env $(BAD_ENV) CHECK_OUT=$(BAD)/run/flat_missing \
	  CHECK_MODES="func $(BAD_TIME)/check_func.sdc bist $(BAD_TIME)/missing.sdc" \
	  $(CHECK_TOOL) -exit -no_init scripts/flat_timing.tcl; \
	  $(call expect,2,constraints of one mode missing)

# ----------------------------------------------------------------------------
# Current density of the supply rails, each level with its own analysis
# ----------------------------------------------------------------------------
# A run folder's rail currents against its own routed DEF, with the LEFs
# given beyond the kit's
current_density = $(PYTHON) $(CHECKS_ROOT)/scripts/current_density.py --def $(1)/layout/final.def \
  $(foreach lef,$(CHECK_LEFS) $(2),--lef $(lef)) $(1)/ir

# Workload runs of both grades
check-current:
	$(call current_density,$(CHIP_BLOCK))
	$(call current_density,$(CHIP_TOP),$(PARTITION_LEF))

check-current-100:
	$(call current_density,$(CHIP_BLOCK_100))
	$(call current_density,$(CHIP_TOP_100),$(PARTITION_LEF))

# At-speed BIST runs of every level
check-current-bist:
	$(call current_density,$(SIGNOFF_OUT)/tx_model.bist)
	$(call current_density,$(SIGNOFF_OUT)/herschelite.bist,$(PARTITION_LEF))
	$(call current_density,$(SIGNOFF_OUT)/tx_model_100.bist)
	$(call current_density,$(SIGNOFF_OUT)/herschelite_100.bist,$(PARTITION_LEF))

check-current-bad: check-cases
	@$(PYTHON) $(CHECKS_ROOT)/scripts/current_density.py --def $(BAD)/current/rail.def \
	  --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(BAD)/current; \
	  $(call expect,1,Metal1 and Via1 over their limits)
	@$(PYTHON) $(CHECKS_ROOT)/scripts/current_density.py --def $(BAD)/current/rail.def \
	  --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(BAD)/current/unreadable; \
	  $(call expect,2,a current that cannot be read)

# ----------------------------------------------------------------------------
# Speed grades: each chip configuration reads its partition's run of the
# same grade
# ----------------------------------------------------------------------------
GRADES_BAD = $(CHECKS_BUILD)/grades_bad

check-grades:
	@cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_grades.py

# Bad inputs: the 85 MHz chip configuration without its report line, and
# with the 100 MHz run named in its place
check-grades-bad:
	@rm -rf $(GRADES_BAD) && mkdir -p $(GRADES_BAD)/unnamed $(GRADES_BAD)/other
	@cp $(CHECKS_ROOT)/signoff/*.toml $(GRADES_BAD)/unnamed/
	@cp $(CHECKS_ROOT)/signoff/*.toml $(GRADES_BAD)/other/
	@sed -i '\|^report = "build/signoff/tx_model/report.json"|d' $(GRADES_BAD)/unnamed/herschelite.toml
	@sed -i 's|build/signoff/tx_model/report.json|build/signoff/tx_model_100/report.json|' \
	  $(GRADES_BAD)/other/herschelite.toml
	@cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_grades.py --folder $(GRADES_BAD)/unnamed; \
	  $(call expect,1,the partition's run left unnamed)
	@cd $(CHECKS_ROOT) && $(PYTHON) scripts/check_grades.py --folder $(GRADES_BAD)/other; \
	  $(call expect,1,the other grade's run named)
