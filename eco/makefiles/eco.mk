# ============================================================================
# eco.mk : revision 0x11, sources, synthesis and metal-only layout
# ============================================================================

ECO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCH := $(ECO_ROOT)/eco/irq_active_low.patch
ECO_LIST  := $(ECO_ROOT)/eco/irq_active_low.eco
ECO_DIRS  := rtl tb model tests signoff design.json doc flow constraints

ECO_BENCH_OUT ?= $(ECO_BUILD)/bench
ECO_BAD_OUT   ?= $(ECO_BUILD)/bench_bad

.PHONY: eco-rtl eco-synth eco-synth-release eco-cells eco-netlist eco-bench eco-bench-bad \
        eco-layout eco-gds eco-signoff

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made afresh each time, so that the patch always meets the
# released files and a rejected hunk stops the target.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r $(ECO_DIRS) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(ECO_PATCH)
	cp $(ECO_ROOT)/eco/bench.toml $(ECO_SRC)/signoff/eco_bench.toml
	python3 $(ECO_ROOT)/scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix build/eco/src \
	  --output $(ECO_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched chip
# ----------------------------------------------------------------------------
# The released settings, constraints and partition views apply, and only
# the RTL list and the output folder point at the copy.
eco_rtl_files = $$(python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
                  $(ECO_SRC)/design.json $(ECO_SRC))

eco-synth: eco-rtl
	$(MAKE) --no-print-directory -f flow/herschelite/config.mk -f tools/synth.mk synthesis \
	  SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_RTL="$(eco_rtl_files)"

# The released RTL under the same settings, as the reference of the cell
# list. Synthesis without the partition's views maps the whole chip a little
# differently, so the released netlist itself serves only where they exist.
eco-synth-release:
	$(MAKE) --no-print-directory -f flow/herschelite/config.mk -f tools/synth.mk synthesis \
	  SYNTH_DIR=$(ECO_BUILD)/synth_release

ECO_REFERENCE ?= $(ECO_BUILD)/synth_release/herschelite.v

# Cells of the register block that differ from the reference netlist
eco-cells:
	python3 $(ECO_ROOT)/scripts/eco_cells.py --module spi_port --release $(ECO_REFERENCE) \
	  --patched $(ECO_BUILD)/synth/herschelite.v --output $(ECO_BUILD)/cells.txt

# The hand-made gate list applied to the released netlist, and what it
# changes there. The list names the released cells and nets, so it is
# refused if any of them is gone.
ECO_RELEASED := $(ECO_ROOT)/build/synth/herschelite/herschelite.v

eco-netlist:
	mkdir -p $(ECO_BUILD)/netlist
	python3 $(ECO_ROOT)/scripts/eco_apply.py --netlist $(ECO_RELEASED) --module spi_port --list $(ECO_LIST) \
	  --output $(ECO_BUILD)/netlist/herschelite.v
	python3 $(ECO_ROOT)/scripts/eco_cells.py --module spi_port --release $(ECO_RELEASED) \
	  --patched $(ECO_BUILD)/netlist/herschelite.v --output $(ECO_BUILD)/netlist/cells.txt

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
# Run from the copy, with the chip's limits unchanged, under the chip lock.
eco-bench: eco-rtl
	mkdir -p $(dir $(SIGNOFF_LOCK))
	cd $(ECO_SRC) && flock $(SIGNOFF_LOCK) signoff run signoff/eco_bench.toml --only design,bench \
	  -j $(SIGNOFF_JOBS) --out $(ECO_BENCH_OUT)

# The patched bench on the released register file must fail. The failing
# runs and their first lines are printed.
eco-bench-bad: eco-rtl
	rm -rf $(ECO_BUILD)/src_bad
	cp -r $(ECO_SRC) $(ECO_BUILD)/src_bad
	cp $(ECO_ROOT)/rtl/register_file.sv $(ECO_BUILD)/src_bad/rtl/
	mkdir -p $(dir $(SIGNOFF_LOCK))
	@cd $(ECO_BUILD)/src_bad && if flock $(SIGNOFF_LOCK) signoff run signoff/eco_bench.toml --only bench \
	    -j $(SIGNOFF_JOBS) --out $(ECO_BAD_OUT); then \
	  echo "eco-bench-bad: the patched bench passed on the released register file"; exit 1; \
	fi; \
	grep -H "BENCH FAIL" $(ECO_BAD_OUT)/bench/run.*.log

# ----------------------------------------------------------------------------
# Metal-only layout
# ----------------------------------------------------------------------------
# The gate change is made on the chip's spare cells in the released routed
# database, the stage before fill and GDS, which stays as it is. The flow's
# fill, final report and GDS stages then run on the patched database in a
# work folder of its own, and the chip's seal ring and density fill follow.
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/$(PLATFORM)/herschelite/base
eco_flow     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ECO_ROOT)/flow/herschelite/config.mk WORK_HOME=$(ECO_LAYOUT)

eco-layout:
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS)
	cp $(CHIP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_flow) run RUN_SCRIPT=$(ECO_ROOT)/eco/irq_active_low.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START=$(CHIP_RESULTS)/5_route.odb ECO_ODB=$(ECO_RESULTS)/5_route.odb \
	  ECO_DEF=$(ECO_LAYOUT)/routed.def ECO_REPORT=$(ECO_LAYOUT)/eco.txt
	$(eco_flow) do-finish
	$(eco_flow) run RUN_SCRIPT=$(ECO_ROOT)/flow/tx_model/write_def.tcl RUN_LOG_NAME_STEM=6_def \
	  LAYOUT_STAGE=6_final DEF_FILE=$(ECO_LAYOUT)/final.def
	cat $(ECO_LAYOUT)/eco.txt

# The chip's seal ring and density fill, on the patched layout, with the
# metal fill written into its DEF as for the released chip
eco-gds: $(CHIP_BUILD)/gds/seal_ring.gds
	$(eco_flow) do-gds
	$(FILL_PYTHON) $(FILL_SCRIPT) --input $(ECO_RESULTS)/6_final.gds --top herschelite \
	  --output $(ECO_LAYOUT)/final.gds --seal $(CHIP_BUILD)/gds/seal_ring.gds --device-fill \
	  --block tx_model:TopMetal1 \
	  --row-origin $(word 2,$(CHIP_CORE)) --row-pitch $(FILL_ROW) \
	  --def-in $(ECO_LAYOUT)/final.def --def-out $(ECO_LAYOUT)/filled.def

# Sign-off of the patched layout, checks chosen by ECO_CHECKS. The goals
# of the chip's limits need the bench and placement checks in the same run.
ECO_CHECKS      ?= frozen,equiv,rtl,structure,routing,timing,electrical,clocks,design,bench,placement,goals
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff

eco-signoff:
	mkdir -p $(dir $(SIGNOFF_LOCK))
	cd $(ECO_ROOT) && flock $(SIGNOFF_LOCK) signoff run signoff/herschelite_eco.toml --only $(ECO_CHECKS) \
	  -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Own checks of the patched layout
# ----------------------------------------------------------------------------
# The chip's checks read the change's whole sign-off run and its filled
# DEF in place of release 1.0's, with their work folders under build/eco.
# The partition is release 1.0's on both. The reset simulation is a
# four-state run of the patched RTL, as it is of the released RTL.
ECO_RUN          := $(ECO_ROOT)/build/signoff/herschelite_eco
ECO_CHECK_VARS    = CHIP_TOP=$(ECO_RUN) CHECKS_BUILD=$(ECO_BUILD)/checks \
                    CHIP_FILLED_DEF=build/eco/layout/filled.def
ECO_CHECKS_OWN    = check-reset-eco check-clock-eco check-flat-eco check-current-eco

.PHONY: checks-eco $(ECO_CHECKS_OWN) doc-board-timing-eco doc-clock-eco

checks-eco: $(ECO_CHECKS_OWN)

check-reset-eco:
	cd $(ECO_ROOT) && RESET_DESIGN=build/eco/design.json RESET_INCDIR=build/eco/src/rtl \
	  CHECKS_DIR=$(ECO_BUILD)/checks scripts/reset_sim.sh

check-clock-eco check-flat-eco check-current-eco: check-%-eco:
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARS)

# The board-timing sheet and the clock report describe the current release,
# so they are written from the change's sign-off run.
doc-board-timing-eco:
	$(MAKE) --no-print-directory doc-board-timing BOARD_TIMING_RUN=$(ECO_RUN) \
	  BOARD_TIMING_CONFIG=signoff/herschelite_eco.toml SHEETS_BUILD=$(ECO_BUILD)/sheets

doc-clock-eco:
	$(MAKE) --no-print-directory doc-clock CHIP_TOP=$(ECO_RUN) SHEETS_BUILD=$(ECO_BUILD)/sheets

# The new bench run on release 1.0's synthesized and routed netlists, in
# the gate simulation of the change's configuration, must fail. Its
# failing checks are printed, each with the number of runs that show it.
ECO_BAD_NETLIST_OUT ?= $(ECO_BUILD)/gatesim_bad

.PHONY: eco-bench-bad-netlist
eco-bench-bad-netlist: eco-rtl
	python3 $(ECO_ROOT)/scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix build/eco/src \
	  --runs +test=irq_polarity --output $(ECO_BUILD)/design_irq_polarity.json
	mkdir -p $(dir $(SIGNOFF_LOCK))
	@cd $(ECO_ROOT) && if flock $(SIGNOFF_LOCK) signoff run signoff/herschelite_eco.toml --only gatesim \
	    -j $(SIGNOFF_JOBS) -D eco_design=build/eco/design_irq_polarity.json \
	    -D eco_synth=build/synth/herschelite/herschelite.v -D eco_def=build/herschelite/filled.def \
	    -D eco_gds=build/herschelite/final.gds --out $(ECO_BAD_NETLIST_OUT); then \
	  echo "eco-bench-bad-netlist: the patched bench passed on release 1.0's netlists"; exit 1; \
	fi; \
	logs=$$(ls $(ECO_BAD_NETLIST_OUT)/gatesim/*/run.*.log 2>/dev/null); \
	if [ -z "$$logs" ] || ! grep -q "BENCH FAIL" $$logs; then \
	  echo "eco-bench-bad-netlist: the gate simulation failed without a failing bench check"; exit 1; \
	fi; \
	grep -h "BENCH FAIL" $$logs | sed 's/^BENCH FAIL [0-9.]* us //' | sort | uniq -c
