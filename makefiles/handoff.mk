# ============================================================================
# handoff.mk : hand-off views collected from the flow and sign-off
# ============================================================================

HANDOFF_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SIGNOFF  := $(HANDOFF_ROOT)/build/signoff
HANDOFF_VIEWS    := $(HANDOFF_ROOT)/build/tx_model/views

HANDOFF_RELEASE    ?= 1.3
HANDOFF_DIR        ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CHIP_RUN   ?= herschelite
HANDOFF_CHIP_VIEWS ?= $(HANDOFF_ROOT)/build/herschelite/views
HANDOFF_GDS        ?= $(HANDOFF_ROOT)/build/herschelite/final.gds
HANDOFF_GDS_STEP   ?= make gds-herschelite
HANDOFF_MANIFEST   := $(HANDOFF_DIR)/MANIFEST.txt
HANDOFF_MISSING    := $(HANDOFF_DIR)/missing.txt

HANDOFF_LEVELS  := tx_model herschelite
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift bist

# Both speed grades share one layout, so GDS, LEF, Liberty, netlists and
# parasitics are handed off once. Constraints and verdicts come from the
# sign-off configuration of each level at each grade.
HANDOFF_CONFIGS := tx_model herschelite tx_model_100 herschelite_100
handoff_grade.tx_model        = 85 MHz
handoff_grade.herschelite     = 85 MHz
handoff_grade.tx_model_100    = 100 MHz
handoff_grade.herschelite_100 = 100 MHz
HANDOFF_COMMIT  := $(shell cd $(HANDOFF_ROOT) && git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(shell cd $(HANDOFF_ROOT) && git diff --quiet HEAD -- . ':!doc' ':!runs' 2>/dev/null || echo "+modified")

# The partition's timing views are named by corner role in the build.
view_role.slow_1p08V_125C = slow
view_role.typ_1p20V_25C   = typ
view_role.fast_1p32V_m40C = fast

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The chip GDS and the partition's views are the files that the sign-off
# configurations name. Netlists and parasitics are the sign-off command's
# own, written from the routed DEF that it judged.
HANDOFF_TX_GDS = $(HANDOFF_ROOT)/build/tx_model/final.gds
HANDOFF_LEF    = $(HANDOFF_VIEWS)/tx_model.lef

# The run behind a file: the sign-off run of its level, whose verdict ends
# the manifest, or the layout flow. The chip's views come from its sign-off
# run's database and parasitics.
handoff_run = $(strip \
  $(if $(findstring /signoff/,$(1)),sign-off run $(firstword $(subst /, ,$(lastword $(subst /signoff/, ,$(1))))), \
  $(if $(findstring $(HANDOFF_CHIP_VIEWS),$(1)),sign-off run $(HANDOFF_CHIP_RUN),layout flow)))

# The sign-off run folder of a level
handoff_run_dir = $(if $(filter herschelite,$(1)),$(HANDOFF_CHIP_RUN),$(1))

# A copy: destination, source, contents, and the step that makes the source.
# A missing source is listed, and every other file is still collected.
handoff_copy = if [ -f $(2) ]; then \
    cp -p $(2) $(HANDOFF_DIR)/$(1) && \
    printf '%-38s %12s  %-44s %-14s %s\n' $(1) $$(stat -c %s $(2)) "$(strip $(3))" $(HANDOFF_COMMIT) \
      "$(call handoff_run,$(2)) $(2)" >> $(HANDOFF_MANIFEST); \
  else \
    echo "handoff: $(1) is missing: no $(2) ($(4))" | tee -a $(HANDOFF_MISSING); \
  fi

# Each mode's constraints with the shared body written in place of its
# source line, so that the file reads without the repository.
handoff_inline = BEGIN { root = "$(HANDOFF_ROOT)" } \
  /^[ \t]*source[ \t]+constraints\// { \
    file = root "/" $$2; \
    while ((status = (getline line < file)) > 0) print line; \
    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
    close(file); next } \
  { print }

# One mode of a configuration: configuration, mode, constraint file
handoff_sdc = source=$(HANDOFF_ROOT)/$(3); \
  target=$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc; \
  if [ ! -f $$source ]; then \
    echo "handoff: sdc/$(1)_$(2).sdc is missing: no $$source" | tee -a $(HANDOFF_MISSING); \
  elif { echo "\# Hand-off copy of $(3) for $(1) ($(handoff_grade.$(1)) grade), with the constraint body it sources written in place"; \
         awk '$(handoff_inline)' $$source; } > $$target; then \
    outside=$$(grep -o '^[[:space:]]*source[[:space:]]*[^[:space:]]*' $$target | awk '{ print $$2 }' | tr '\n' ' '); \
    printf '%-38s %12s  %-44s %-14s %s\n' sdc/$(1)_$(2).sdc $$(stat -c %s $$target) \
      "$(2) mode constraints, $(handoff_grade.$(1))$${outside:+ (reads $${outside% })}" $(HANDOFF_COMMIT) $$source \
      >> $(HANDOFF_MANIFEST); \
  else \
    echo "handoff: sdc/$(1)_$(2).sdc could not be written from $$source" | tee -a $(HANDOFF_MISSING); \
  fi

# Mode names and constraint files of a sign-off configuration, a line each
define handoff_modes_text
import sys, tomllib
path = sys.argv[1]
with open(path, "rb") as stream:
    modes = tomllib.load(stream).get("mode", [])
for mode in modes:
    if len(mode.get("sdc", [])) != 1:
        sys.exit(f"{path}: mode {mode.get('name')} has not exactly one constraint file")
    print(mode["name"], mode["sdc"][0])
endef
export handoff_modes = $(handoff_modes_text)

# Every mode of a configuration, which must hold at least HANDOFF_MODES.
# Shift and capture share their files between the grades, and each grade
# still gets a full set under its own names.
handoff_sdcs = modes=$$($(or $(PYTHON),python3) -c "$$handoff_modes" $(HANDOFF_ROOT)/signoff/$(1).toml) || \
    echo "handoff: the modes of signoff/$(1).toml cannot be read" | tee -a $(HANDOFF_MISSING); \
  for mode in $(HANDOFF_MODES); do \
    printf '%s\n' "$$modes" | grep -q "^$$mode " || \
      echo "handoff: sdc/$(1)_$$mode.sdc is missing: signoff/$(1).toml has no $$mode mode" | tee -a $(HANDOFF_MISSING); \
  done; \
  printf '%s\n' "$$modes" | while read -r mode file; do \
    if [ -n "$$mode" ]; then $(call handoff_sdc,$(1),$$mode,$$file); fi; \
  done

# ----------------------------------------------------------------------------
# Chip views
# ----------------------------------------------------------------------------
# Written from the chip's sign-off run, one corner a session.
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS    = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                   RM_IHPSG13_2P_1024x32_c2_bm_bist
view_libs.slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(HANDOFF_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
view_libs.typ  = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(HANDOFF_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)
view_libs.fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(HANDOFF_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)

.PHONY: views-chip
views-chip:
	@rm -rf $(HANDOFF_CHIP_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	  role=$$(echo $$corner | cut -d_ -f1); \
	  case $$role in slow) libs="$(view_libs.slow)" ;; typ) libs="$(view_libs.typ)" ;; fast) libs="$(view_libs.fast)" ;; esac; \
	  cd $(HANDOFF_ROOT) && VIEW_CORNER=$$role VIEW_DIR=$(HANDOFF_CHIP_VIEWS) \
	    VIEW_LIBS="$$libs $(HANDOFF_VIEWS)/tx_model_$$role.lib" \
	    VIEW_DB=$(HANDOFF_SIGNOFF)/$(HANDOFF_CHIP_RUN)/layout/final.odb \
	    VIEW_SPEF=$(HANDOFF_SIGNOFF)/$(HANDOFF_CHIP_RUN)/parasitics/$$corner.spef \
	    openroad -no_splash -exit scripts/chip_views.tcl > $(HANDOFF_CHIP_VIEWS).$$role.log 2>&1 \
	    || { echo "views-chip: $$corner failed, see $(HANDOFF_CHIP_VIEWS).$$role.log"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The manifest ends with the verdict of the sign-off run of each level at
# each grade.
.PHONY: handoff
handoff: views-chip
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc)
	@echo "Hand-off of release $(HANDOFF_RELEASE), one layout at the 85 MHz and 100 MHz grades" > $(HANDOFF_MANIFEST)
	@printf '%-38s %12s  %-44s %-14s %s\n' File Bytes Contents Commit "Run and source" >> $(HANDOFF_MANIFEST)
	@$(call handoff_copy,gds/herschelite.gds,$(HANDOFF_GDS),chip layout with seal ring and fill,$(HANDOFF_GDS_STEP))
	@$(call handoff_copy,gds/tx_model.gds,$(HANDOFF_TX_GDS),partition layout,make final-tx_model)
	@$(call handoff_copy,lef/tx_model.lef,$(HANDOFF_LEF),partition abstract,make views-tx_model)
	@$(call handoff_copy,lef/herschelite.lef,$(HANDOFF_CHIP_VIEWS)/herschelite.lef,chip abstract,make views-chip)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_copy,lib/tx_model_$(corner).lib,$(HANDOFF_VIEWS)/tx_model_$(view_role.$(corner)).lib,\
	    partition timing view $(corner),make views-tx_model);)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_copy,lib/herschelite_$(corner).lib,$(HANDOFF_CHIP_VIEWS)/herschelite_$(view_role.$(corner)).lib,\
	    chip timing view $(corner),make views-chip);)
	@$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_copy,netlist/$(level).v,$(HANDOFF_SIGNOFF)/$(call handoff_run_dir,$(level))/layout/final.v,\
	    $(level) netlist from the routed DEF,signoff run signoff/$(call handoff_run_dir,$(level)).toml);)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_copy,spef/$(level)_$(corner).spef,$(HANDOFF_SIGNOFF)/$(call handoff_run_dir,$(level))/parasitics/$(corner).spef,\
	    $(level) parasitics $(corner),signoff run signoff/$(call handoff_run_dir,$(level)).toml);))
	@$(foreach config,$(HANDOFF_CONFIGS),$(call handoff_sdcs,$(config));)
	@if [ -s $(HANDOFF_MISSING) ]; then \
	  echo "handoff: FAIL, $$(wc -l < $(HANDOFF_MISSING)) files missing, listed in $(HANDOFF_MISSING)"; exit 1; \
	fi
	@for level in $(foreach config,$(HANDOFF_CONFIGS),$(call handoff_run_dir,$(config))); do \
	  report=$(HANDOFF_SIGNOFF)/$$level/report.json; \
	  verdict=$$(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' $$report 2>/dev/null | head -1); \
	  echo "sign-off run $$level: $${verdict:-no verdict}, $$report of $$(date -u -r $$report '+%Y-%m-%d %H:%M UTC' 2>/dev/null || echo 'no date')"; \
	done >> $(HANDOFF_MANIFEST)
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF_MANIFEST)
	@echo "handoff: $$(grep -c . $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# A hand-off of a configuration that does not exist, and of the partition
# asked for a capture mode that it does not have, must fail with both named.
HANDOFF_BAD := $(HANDOFF_ROOT)/build/handoff_bad

.PHONY: handoff-bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD).log
	@$(MAKE) --no-print-directory -o views-chip handoff HANDOFF_DIR=$(HANDOFF_BAD) \
	  HANDOFF_CONFIGS="tx_model no_such_level" HANDOFF_MODES="func shift bist capture" \
	  > $(HANDOFF_BAD).log 2>&1; \
	status=$$?; grep '^handoff:' $(HANDOFF_BAD).log; \
	if [ $$status -eq 0 ]; then echo "handoff-bad: the hand-off passed"; exit 1; fi; \
	for line in "the modes of signoff/no_such_level.toml cannot be read" \
	            "sdc/tx_model_capture.sdc is missing: signoff/tx_model.toml has no capture mode"; do \
	  grep -qF "handoff: $$line" $(HANDOFF_BAD).log || { echo "handoff-bad: no '$$line'"; exit 1; }; \
	done; \
	echo "handoff-bad: failed as it must"
	@rm -rf $(HANDOFF_BAD)
