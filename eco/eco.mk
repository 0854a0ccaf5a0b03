# Release 1.2: metal-only change of gjk_regs on the routed release 1.1 top of both revisions

# patched sources
# The frozen rtl/, tb/ and model/ are copied to build/eco/src and the patches under eco/ applied in
# name order. The copy is renewed when a patch or a source changes.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))
ECO_SRC_STAMP := $(ECO_SRC)/.patched

.PHONY: eco-src eco-sim

eco-src: $(ECO_SRC_STAMP)

$(ECO_DIR)/stamps/src.sig: FORCE
	$(call signature,$(ECO_PATCHES) $(ECO_SOURCES),patch -p1)

$(ECO_SRC_STAMP): $(ECO_DIR)/stamps/src.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file; done
	touch $@

# simulation of the patched testbench: make eco-sim TEST=name
ECO_SIM_FILES = $(shell tclsh scripts/design_files.tcl gjk_top-eco sim)
ECO_SIM_LOG = $(ECO_DIR)/sim/$(or $(TEST),default).log

eco-sim: $(ECO_SRC_STAMP)
	@mkdir -p $(ECO_DIR)/sim
	$(SIM_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(ECO_SIM_FILES) $(if $(TEST),+test=$(TEST)) $(SIM_ARGS) 2>&1 \
	  | tee $(ECO_SIM_LOG)
	grep -q '^BENCH PASS' $(ECO_SIM_LOG)
	! grep -q 'BENCH FAIL' $(ECO_SIM_LOG)

# synthesis of the patched RTL
# The netlist is the reference of the change and of the equivalence check, and is never laid out.
ECO_SYNTH_DIR := $(ECO_DIR)/gjk_top
ECO_SYNTH := $(ECO_SYNTH_DIR)/synth/synth.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

$(ECO_DIR)/stamps/synth.sig: $(ECO_SRC_STAMP) FORCE
	$(call signature,tools/synth.tcl scripts/design_files.tcl designs/gjk_top-eco.json \
	  $(shell tclsh scripts/design_files.tcl gjk_top-eco rtl) $(CONSTRAINTS),$(SYNTH_VERSION) gjk_top-eco)

$(ECO_SYNTH): $(ECO_DIR)/stamps/synth.sig
	@mkdir -p $(ECO_SYNTH_DIR)/logs $(@D)
	DESIGN=gjk_top-eco BUILD_DIR=$(ECO_SYNTH_DIR) THREADS=$(THREADS) $(SYNTH_RUN) gjk_top 2>&1 \
	  | tee $(ECO_SYNTH_DIR)/logs/synth.log
	cat $(ECO_SYNTH_DIR)/synth/cell_counts.rpt
