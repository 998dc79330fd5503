# ============================================================================
# equivalence.mk : equivalence of each level's netlists with the RTL
# ============================================================================

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifneq ($(origin DESIGN_NAME),file)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
# Each target runs this file again under the level's flow settings, as
# synthesis does. Every check has its own folder, build/equiv/LEVEL/CHECK.
EQUIV_LEVELS := tx_model herschelite

equiv_level = $(MAKE) --no-print-directory -C $(EQUIV_ROOT) \
                -f flow/$(1)/config.mk -f tools/synth.mk -f tools/equivalence.mk $(2)

define equiv_targets
.PHONY: equiv-$(1) equiv-bad-$(1) equiv-synth-$(1)
equiv-$(1):
	$$(call equiv_level,$(1),check-placed CHECK=placed)
equiv-bad-$(1):
	$$(call equiv_level,$(1),check-bad CHECK=bad)
equiv-synth-$(1):
	$$(call equiv_level,$(1),check-synthesized CHECK=synthesized)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_targets,$(level))))

else

# ============================================================================
# One level
# ============================================================================
SHELL := /bin/bash

resolved = $(or $(realpath $(1)),$(error $(1) is missing))

# eqcheck refuses a path through a symbolic link, and build/ can be one. It
# also refuses inputs in its working folder, so they go one folder below.
BUILD_DIR := $(call resolved,$(PROJECT_ROOT)/build)
WORK      := $(BUILD_DIR)/equiv/$(DESIGN_NAME)/$(or $(CHECK),$(error CHECK is not set))
INPUTS    := $(WORK)/in
TOOLS     := $(EQUIV_ROOT)/tools

# The design description and its RTL, as synthesis reads them. Exported,
# the RTL list is worked out again for every shell call, and its lookup of
# the description then fails, so it is taken once here instead.
unexport SYNTH_RTL
DESIGN_FILE := $(or $(DESIGN_JSON),$(error no design description has the top $(DESIGN_NAME)))
RTL_FILES   := $(SYNTH_RTL)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Only the chains drive these outputs, which the RTL ties low.
scan_outputs.tx_model = scan_out

# Faults of the bad inputs: one gate inverted (invert), a scan tail mux
# with its inputs exchanged (stitch) and a spare inverter spliced into a
# net (spare). The chip's are faults of its own scan and spare steps.
bad_faults.tx_model    = invert
bad_faults.herschelite = stitch spare

SCAN_OUTPUTS    = $(scan_outputs.$(DESIGN_NAME))
BAD_FAULTS      = $(or $(bad_faults.$(DESIGN_NAME)),$(error no bad-input faults are set for $(DESIGN_NAME)))
SCAN_ENABLE     = scan_en
PARTITIONS      = $(SYNTH_BLACKBOXES)
PARTITION_STAGE ?= placed
PLACED_DEF      ?= $(BUILD_DIR)/$(DESIGN_NAME)/placed.def
PHYSICAL_CELLS  = bondpad_70x70 sg13g2_Corner $(addprefix sg13g2_Filler,200 400 1000 2000 4000 10000)
EQUIV_BUDGET    ?= 240

# A level with partitions is proved flat, with each partition's own netlist
# in place of its macro. Its synthesis saw the partitions as boxes, so its
# stages do not fit and are left out.
HINTS = $(if $(PARTITIONS),,in/stages)

STD_LIB   = $(call resolved,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
IO_LIB    = $(call resolved,$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib)
SRAM_LIBS = $(foreach macro,$(MACROS),$(call resolved,$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib))
LEFS      = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
            $(ADDITIONAL_LEFS)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
missing = test -f $(1) || { echo "$(1) is missing: $(2)"; exit 1; }

def_to_verilog = $(call missing,$(1),run the layout flow through placement first); \
  EQUIV_LEFS="$(LEFS)" EQUIV_DEF=$(1) EQUIV_NETLIST=$(2) EQUIV_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
  laypnr -exit -no_splash -threads $(NUM_CORES) $(TOOLS)/eqcheck_netlist.tcl > $(2:.v=.log) 2>&1 || \
  { cat $(2:.v=.log); exit 1; }

job = python3 $(TOOLS)/eqcheck_job.py job --design $(DESIGN_FILE) --top $(DESIGN_NAME) \
  --golden in/ref.v --boxes in/ref.v.boxes --candidate $(1) \
  --liberty $(STD_LIB) in/pads.lib $(SRAM_LIBS) --constant $(SCAN_ENABLE)=0 --hints $(HINTS) \
  --threads $(NUM_CORES) --budget $(EQUIV_BUDGET) --name $(2) --output $(WORK)/$(2).yaml

run = cd $(WORK) && { eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  grep -h -e "Found difference" -e Verdict $(1).out || tail -n 20 $(1).out; echo "$(DESIGN_NAME) $(1): exit $$status"; }

.PHONY: reference placed-netlist check-placed check-bad check-synthesized

# Reference and pad functions
# The kit marks its pads as pad cells, which eqcheck compares at their pins
# alone, so that scan_en held at its port would not reach the core. A copy
# with the pad functions only lets it through.
reference:
	rm -rf $(WORK)
	mkdir -p $(INPUTS)
	gatesyn ref --top $(DESIGN_NAME) --threads $(NUM_CORES) \
	  $(addprefix --lib ,$(STD_LIB) $(IO_LIB) $(SRAM_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(INPUTS)/findings.txt -o $(INPUTS)/ref.v $(RTL_FILES) > $(WORK)/ref.log 2>&1 || \
	  { cat $(WORK)/ref.log; exit 1; }
	python3 $(TOOLS)/eqcheck_job.py pads --liberty $(IO_LIB) --output $(INPUTS)/pads.lib
	$(if $(HINTS),cp -r $(call resolved,$(SYNTH_DIR)/stages) $(INPUTS)/stages)

# Placed netlists, scan outputs off the level's own
placed-netlist: reference
	$(call def_to_verilog,$(PLACED_DEF),$(INPUTS)/placed.v)
	python3 $(TOOLS)/eqcheck_job.py ports --netlist $(INPUTS)/placed.v --top $(DESIGN_NAME) \
	  --remove $(SCAN_OUTPUTS) --output $(INPUTS)/candidate.v
	for partition in $(PARTITIONS); do \
	  $(call def_to_verilog,$(BUILD_DIR)/$$partition/$(PARTITION_STAGE).def,$(INPUTS)/$$partition.v); \
	done

# Last netlist of the flow
check-placed: placed-netlist
	$(call job,in/candidate.v $(PARTITIONS:%=in/%.v),$(CHECK))
	$(call run,$(CHECK)); exit $$status

# Bad inputs, one fault each
# Only a difference found (exit 1) counts here. A refusal or no answer
# would show a broken job, not a check that sees the change. Every fault
# runs, and the target fails if any is missed.
check-bad: placed-netlist
	missed=""; \
	for fault in $(BAD_FAULTS); do \
	  python3 $(TOOLS)/eqcheck_mutate.py --fault $$fault --netlist $(INPUTS)/candidate.v --top $(DESIGN_NAME) \
	    --output $(INPUTS)/bad_$$fault.v || exit 1; \
	  $(call job,in/bad_$$fault.v $(PARTITIONS:%=in/%.v),bad_$$fault) || exit 1; \
	  ( $(call run,bad_$$fault); test $$status -eq 1 ) || missed="$$missed $$fault"; \
	done; \
	test -z "$$missed" || { echo "$(DESIGN_NAME) bad: exit 1 (not equivalent) was expected for:$$missed"; exit 1; }

# Synthesized netlist, to tell synthesis faults from layout faults
check-synthesized: reference
	$(call missing,$(SYNTH_DIR)/$(DESIGN_NAME).v,run make synth-$(DESIGN_NAME) first)
	python3 $(TOOLS)/eqcheck_job.py ports --netlist $(SYNTH_DIR)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
	  --remove $(SCAN_OUTPUTS) --output $(INPUTS)/synthesized.v
	for partition in $(PARTITIONS); do \
	  $(call missing,$(BUILD_DIR)/synth/$$partition/$$partition.v,run make synth-$$partition first); \
	  cp $(BUILD_DIR)/synth/$$partition/$$partition.v $(INPUTS)/$$partition.v; \
	done
	$(call job,in/synthesized.v $(PARTITIONS:%=in/%.v),$(CHECK))
	$(call run,$(CHECK)); exit $$status

endif
