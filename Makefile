# ============================================================================
# Makefile : synthesis, layout, views and sign-off of both levels
# ============================================================================

include tools/flow.mk
-include makefiles/checks.mk
include makefiles/sheets.mk
include tests/check_floorplan.mk
include makefiles/scan.mk
include makefiles/handoff.mk
include tools/equivalence.mk
include makefiles/fill.mk
include makefiles/docs.mk

SHELL  := /bin/bash
BUILD  := $(CURDIR)/build
LEVELS := tx_model herschelite

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Layout flow of one level
# ----------------------------------------------------------------------------
# Each level has its settings in flow/LEVEL/config.mk and its build in
# build/LEVEL. The flow starts from the synthesized netlist, so a new
# netlist, new constraints or new layout scripts clear every stage after
# synthesis.
results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
            -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Spare cells for metal-only changes, placed by the chip's flow
spare_levels = herschelite
spare_check  = $(if $(filter $(1),$(spare_levels)),$(call flow,$(1)) run \
                 RUN_SCRIPT=$(CURDIR)/flow/$(1)/spare_check.tcl RUN_LOG_NAME_STEM=$(2)_spares \
                 LAYOUT_STAGE=$(2) SPARE_FREE_STAGE=$(2)_logic)

define level_rules

.PHONY: synth-$(1) netlist-$(1) floorplan-$(1) place-$(1) check-placed-bad-$(1) cts-$(1) \
        route-$(1) final-$(1) views-$(1) clean-$(1)

synth-$(1):
	$$(MAKE) --no-print-directory -f flow/$(1)/config.mk -f tools/synth.mk synthesis

netlist-$(1): synth-$(1)
	mkdir -p $(call results,$(1))
	cat $(BUILD)/synth/$(1)/$(1).v constraints/$(1)*.sdc flow/$(1)/* scripts/scan_*.tcl tools/flow.mk \
	  | md5sum > $(BUILD)/$(1)/inputs.new
	if ! cmp -s $(BUILD)/$(1)/inputs.new $(BUILD)/$(1)/inputs.md5; then \
	  rm -f $(call results,$(1))/[1-6]_*; \
	  cp $(BUILD)/synth/$(1)/$(1).v $(call results,$(1))/1_2_yosys.v; \
	  cp constraints/$(1)_flow.sdc $(call results,$(1))/1_2_yosys.sdc; \
	  mv $(BUILD)/$(1)/inputs.new $(BUILD)/$(1)/inputs.md5; \
	fi

floorplan-$(1): netlist-$(1)
	$$(call flow,$(1)) floorplan

# Through global and detailed placement, then a DEF for sign-off, a check
# of the constraints, macros and supplies, and slow-corner timing in each
# mode. The checks read the legal placement, since cells stand in the
# macros' keep-outs until the detailed placement. A level with spare cells
# has them checked first, and the placement check then reads a copy
# without the idle spare flip-flops, whose clocks are tied low.
place-$(1): netlist-$(1)
	$$(call flow,$(1)) place
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/write_def.tcl RUN_LOG_NAME_STEM=3_6_def \
	  LAYOUT_STAGE=3_place DEF_FILE=$(BUILD)/$(1)/placed.def
	$$(call spare_check,$(1),3_place)
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/check_placed.tcl RUN_LOG_NAME_STEM=3_6_check \
	  LAYOUT_STAGE=$$(if $$(filter $(1),$$(spare_levels)),3_place_logic,3_place)
	for mode in func shift bist; do \
	  $$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/report_timing.tcl RUN_LOG_NAME_STEM=3_6_timing_$$$$mode \
	    LAYOUT_STAGE=3_place TIMING_MODE=$$$$mode TIMING_REPORT=$(BUILD)/$(1)/place_$$$$mode.txt || exit 1; \
	done

# The placement check must fail on a constraint name that matches nothing,
# on an unconstrained design, on overlapping macros and on a cut supply.
check-placed-bad-$(1): place-$(1)
	printf 'source constraints/$(1)_flow.sdc\nset_input_delay 1.0 -clock clk [get_ports no_such_port]\n' \
	  > $(BUILD)/$(1)/bad_name.sdc
	printf 'create_clock -name clk -period 11.76 [get_ports clk]\n' > $(BUILD)/$(1)/bad_unconstrained.sdc
	for kind in macro supply; do \
	  $$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/bad_placement.tcl RUN_LOG_NAME_STEM=bad_$$$$kind \
	    LAYOUT_STAGE=3_place BAD_KIND=$$$$kind BAD_STAGE=bad_$$$$kind || exit 1; \
	done
	for case in "LAYOUT_STAGE=3_place LEVEL_SDC_FILE=$(BUILD)/$(1)/bad_name.sdc" \
	            "LAYOUT_STAGE=3_place LEVEL_SDC_FILE=$(BUILD)/$(1)/bad_unconstrained.sdc" \
	            "LAYOUT_STAGE=bad_macro" "LAYOUT_STAGE=bad_supply"; do \
	  if $$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/check_placed.tcl RUN_LOG_NAME_STEM=bad_check \
	       $$$$case > $(BUILD)/$(1)/bad_check.log 2>&1; then \
	    echo "check_placed.tcl passed a bad placement: $$$$case"; exit 1; \
	  fi; \
	  grep "^FAULT" $(BUILD)/$(1)/bad_check.log; \
	done
	rm -f $(call results,$(1))/bad_*.odb

cts-$(1): netlist-$(1)
	$$(call flow,$(1)) cts

route-$(1): netlist-$(1)
	$$(call flow,$(1)) route

# Routed and streamed to GDS. The DEF is replaced only when it changed, so
# that the density fill, which reads it, is not drawn again for nothing.
final-$(1): netlist-$(1)
	$$(call flow,$(1)) finish
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/write_def.tcl RUN_LOG_NAME_STEM=6_def \
	  LAYOUT_STAGE=6_final DEF_FILE=$(BUILD)/$(1)/final.def.new
	cmp -s $(BUILD)/$(1)/final.def.new $(BUILD)/$(1)/final.def || mv $(BUILD)/$(1)/final.def.new $(BUILD)/$(1)/final.def
	rm -f $(BUILD)/$(1)/final.def.new

# Timing views, one session a corner, and the abstract LEF
views-$(1): final-$(1)
	mkdir -p $(BUILD)/$(1)/views
	for corner in fast typ slow; do \
	  $$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tx_model/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$(BUILD)/$(1)/views || exit 1; \
	done

clean-$(1):
	rm -rf $(BUILD)/$(1) $(BUILD)/synth/$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The spare check must fail on a spare gate left free, a spare flip-flop
# clocked from the design and a spare output in use.
.PHONY: check-spares-bad
check-spares-bad: place-herschelite
	$(call flow,herschelite) run RUN_SCRIPT=$(CURDIR)/flow/herschelite/bad_spares.tcl RUN_LOG_NAME_STEM=bad_spares \
	  LAYOUT_STAGE=3_place BAD_STAGE=bad_spares
	if $(call spare_check,herschelite,bad_spares) > $(BUILD)/herschelite/bad_spares.log 2>&1; then \
	  echo "spare_check.tcl passed faulty spares"; exit 1; \
	fi
	for fault in "is not held" "CLK is not tied by sg13g2_tielo" "is in use"; do \
	  grep "^FAULT .*$$fault" $(BUILD)/herschelite/bad_spares.log || \
	    { echo "check-spares-bad: no fault '$$fault'"; exit 1; }; \
	done
	rm -f $(call results,herschelite)/bad_spares*.odb

# Worst slack of the routed chip in every mode at both corners, on the
# global routes, into build/herschelite/routed_timing.txt
.PHONY: report-timing-herschelite
report-timing-herschelite:
	rm -f $(BUILD)/herschelite/routed_timing.txt
	for corner in slow fast; do \
	  for mode in func shift bist capture; do \
	    $(call flow,herschelite) run RUN_SCRIPT=$(CURDIR)/scripts/routed_timing.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${corner}_$$mode LAYOUT_STAGE=6_final TIMING_CORNER=$$corner \
	      TIMING_MODE=$$mode TIMING_REPORT=$(BUILD)/herschelite/routed_timing.txt > /dev/null || exit 1; \
	  done; \
	done
	cat $(BUILD)/herschelite/routed_timing.txt

# Spare cells of the routed chip and the clock leaves that could take them
.PHONY: report-spares
report-spares:
	$(call flow,herschelite) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=6_spares \
	  LAYOUT_STAGE=6_final SPARE_REPORT=$(BUILD)/herschelite/spares.txt
	cat $(BUILD)/herschelite/spares.txt

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
# CI synthesizes the partition and runs its flow through global placement.
.PHONY: ci-flow check signoff help
ci-flow: place-tx_model

# The test command: every CI step, ending with a passed and failed count
check:
	bash scripts/check.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# One layout is signed off at two speed grades, 85 MHz (tx_model and
# herschelite) and 100 MHz (tx_model_100 and herschelite_100). Every level
# is built to GDS, the partition with its views first, then the sign-off
# command runs whole on each configuration, followed by the typical-corner
# power and the at-speed BIST power and drop. The project's own checks run
# on the signed-off layouts at both grades, the pad list, both grades'
# board-timing sheets and the clock report are written, and the hand-off is
# collected. The equivalence steps prove the placed netlists of the same
# build, each with its bad inputs. Every step runs, whatever failed before
# it, and the run ends non-zero if any step failed. The sign-off command
# waits for a lock, so that one whole run at a time is in progress on the
# machine.
SIGNOFF_LOCK   ?= /var/cache/herschelite/signoff.lock
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?= --record
# A comma inside a call's argument would split it, so the list of the
# power and drop checks is held in a variable.
SIGNOFF_POWER_CHECKS := power,ir

# Each chip configuration names its partition's run of the same grade as
# the macro's report (make check-grades holds them to it), so the partition
# comes first within a grade.
SIGNOFF_CONFIGS    = tx_model herschelite tx_model_100 herschelite_100
SIGNOFF_STEPS      = build-tx_model build-herschelite \
                     $(addprefix signoff-,$(SIGNOFF_CONFIGS)) \
                     $(addprefix power-typ-,$(SIGNOFF_CONFIGS)) \
                     $(addprefix bist-,$(SIGNOFF_CONFIGS)) \
                     check-reset check-clock check-flat check-flat-100 \
                     check-current check-current-100 check-current-bist \
                     check-scan-tx_model check-scan-herschelite \
                     check-floorplan-tx_model check-floorplan-herschelite \
                     check-equiv-tx_model check-equiv-herschelite \
                     doc-pads doc-board-timing doc-board-timing-100 doc-clock handoff
SIGNOFF_RUNS       = $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(addprefix power-typ-,$(SIGNOFF_CONFIGS)) \
                     $(addprefix bist-,$(SIGNOFF_CONFIGS))
SIGNOFF_MAKE_STEPS = $(filter-out $(SIGNOFF_RUNS),$(SIGNOFF_STEPS))

# Make goals of a step, where they are not the step's own name
signoff_goals.build-tx_model         = place-tx_model final-tx_model fill-tx_model views-tx_model
signoff_goals.build-herschelite      = place-herschelite final-herschelite fill-herschelite
signoff_goals.check-scan-tx_model    = check-scan-tx_model SCAN_STAGE=signoff
signoff_goals.check-scan-herschelite = check-scan-herschelite SCAN_STAGE=signoff
signoff_goals.check-equiv-tx_model    = equiv-tx_model equiv-bad-tx_model
signoff_goals.check-equiv-herschelite = equiv-herschelite equiv-bad-herschelite

# BIST workload of each level's bench
signoff_bist.tx_model        = test=tx_bist
signoff_bist.tx_model_100    = test=tx_bist
signoff_bist.herschelite     = test=bist
signoff_bist.herschelite_100 = test=bist

signoff_step = echo "=== $(1)"; \
  start=$$SECONDS; \
  if $(2); then \
    echo "signoff step $(1): PASS ($$((SECONDS - start)) s)"; \
  else \
    echo "signoff step $(1): FAIL ($$((SECONDS - start)) s)"; exit 1; \
  fi

signoff_run = mkdir -p $(dir $(SIGNOFF_LOCK)) && \
  flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS)

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
$(addprefix signoff-step-,$(SIGNOFF_MAKE_STEPS)): signoff-step-%:
	@$(call signoff_step,$*,$(MAKE) -S $(or $(signoff_goals.$*),$*))

# These lines name no make, so that make -n prints them rather than
# starting a sign-off run. The whole runs record their figures in
# runs/signoff.csv. The specification's power and IR targets stand at the
# slow corner in the workload, where the whole run judges them. A second
# run of those checks gives the typical power, and a third the power, drop
# and rail currents of at-speed BIST.
$(addprefix signoff-step-signoff-,$(SIGNOFF_CONFIGS)): signoff-step-signoff-%:
	@$(call signoff_step,signoff-$*,$(call signoff_run,$*) $(SIGNOFF_RECORD))

$(addprefix signoff-step-power-typ-,$(SIGNOFF_CONFIGS)): signoff-step-power-typ-%:
	@$(call signoff_step,power-typ-$*,$(call signoff_run,$*) --only $(SIGNOFF_POWER_CHECKS) \
	  -D power_corner=typ_1p20V_25C --out $(BUILD)/signoff/$*.power_typ)

# The BIST run's configuration adds a window around the March passes.
$(addprefix signoff-step-bist-,$(SIGNOFF_CONFIGS)): signoff-step-bist-%:
	@$(call signoff_step,bist-$*,$(call signoff_run,$*_bist_power) --only $(SIGNOFF_POWER_CHECKS) \
	  -D power_workload=$(signoff_bist.$*) -D power_mode=bist --out $(BUILD)/signoff/$*.bist)

# The steps run one at a time, and -k carries on past a failed one. The
# summary counts the step lines, and a make failure without one still fails.
# Each line is passed on as it comes, since a buffering filter would hold
# the log of a run of over an hour until its end.
signoff:
	@set -o pipefail; \
	$(MAKE) --no-print-directory -j1 -k $(addprefix signoff-step-,$(SIGNOFF_STEPS)) 2>&1 | { \
	  passed=0; failed=0; names=""; \
	  while IFS= read -r line; do \
	    printf '%s\n' "$$line"; \
	    case "$$line" in \
	      "signoff step "*": PASS"*) passed=$$((passed + 1)) ;; \
	      "signoff step "*": FAIL"*) failed=$$((failed + 1)); step=$${line#signoff step }; names="$$names $${step%%:*}" ;; \
	    esac; \
	  done; \
	  if [ $$failed -gt 0 ]; then echo "signoff: failed steps:$$names"; fi; \
	  printf 'signoff: %d passed, %d failed\n' $$passed $$failed; \
	  [ $$failed -eq 0 ]; }

# Release: the release bars on every configuration, after a make signoff,
# in folders of their own so that the sign-off runs' reports stay in place.
# The two grades could overlap, since no two runs share a folder and each
# chip run reads its partition's run from make signoff rather than from
# here, but they go one at a time under the sign-off lock, because a whole
# run of the chip takes the machine's cores for most of an hour.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)

.PHONY: release
release:
	@status=0; \
	for level in $(RELEASE_CONFIGS); do \
	  $(call signoff_run,$$level) --release --out $(BUILD)/release/$$level || status=1; \
	done; exit $$status

# Picture of the routed chip for the README, about 500 pixels wide
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/herschelite/final.def \
	  PICTURE_BLOCK_LEF=$(BUILD)/tx_model/views/tx_model.lef PICTURE_RESOLUTION=7.5 \
	  PICTURE_PNG=$(CURDIR)/doc/herschelite_routed.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

help:
	@echo "Targets, LEVEL one of: $(LEVELS)"
	@echo "  synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL"
	@echo "  check-placed-bad-LEVEL final-LEVEL fill-LEVEL views-LEVEL clean-LEVEL"
	@echo "  check-spares-bad report-spares  the chip's spare cells: faulty case, routed report"
	@echo "  report-timing-herschelite  worst slack of the routed chip, every mode and corner"
	@echo "  ci-flow     synthesis and placement of tx_model"
	@echo "  check       the test command that CI runs"
	@echo "  check-scan-LEVEL check-scan-bad  scan shift simulation (SCAN_STAGE=placed, final or signoff)"
	@echo "  equiv-LEVEL equiv-bad-LEVEL  equivalence of the placed netlist with the RTL, and bad inputs"
	@echo "  equiv-synth-LEVEL  equivalence of the synthesized netlist with the RTL"
	@echo "  check-flat check-flat-100  flat timing of both levels at 85 and 100 MHz, on the filled parasitics"
	@echo "  check-current check-current-100 check-current-bist  rail current density of the workload"
	@echo "              runs at each grade and of the at-speed BIST runs"
	@echo "  doc-board-timing doc-board-timing-100  board-timing sheet of each grade"
	@echo "  signoff     both levels to GDS, the sign-off command on $(SIGNOFF_CONFIGS),"
	@echo "              their typical and BIST power, the own checks, the sheets and the hand-off"
	@echo "  release     the sign-off command's release bars on $(RELEASE_CONFIGS), after make signoff"
	@echo "  handoff     GDS, LEF, Liberty, netlists, SPEF and each grade's SDC into build/handoff"
	@echo "  handoff-bad the hand-off of a missing configuration and of a missing mode, which must fail"
