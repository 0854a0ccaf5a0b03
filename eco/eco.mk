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

# layouts of the change
# Each revision's ECO starts from its release 1.1 final database and writes its own folder: the
# registers that differ (paired equivalence of the 1.1 netlist with the new synthesis), the gate
# patch, the routed ECO database and the final files of the top.
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(ECO_LIBERTY_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
ECO_FLOW := flow/eco/metal_eco.tcl flow/eco/splice_nets.py flow/gjk_top/setup.tcl flow/outlines.tcl \
  $(filter-out flow/common/picture.tcl flow/common/handoff.tcl,$(wildcard flow/common/*.tcl))
ECO_FINAL_FLOW := flow/gjk_top/final.tcl flow/common/gds_merge.py $(ECO_FLOW) $(CONSTRAINTS)

.PHONY: eco eco-base eco-narrow

eco:
	$(MAKE) REVISION=base LEVEL=gjk_top final
	$(MAKE) eco-base
	$(MAKE) REVISION=narrow LEVEL=gjk_top final
	$(MAKE) eco-narrow

# $(1) revision, $(2) ECO folder, $(3) start folder, $(4) cluster folder
define eco_revision
eco-$(1): $(2)/5_final.def

$(2)/stamps/diff.sig: $(ECO_SYNTH) FORCE
	$$(call signature,$(ECO_SYNTH) $(3)/5_final.v tools/equiv/diff.sh tools/equiv/job.diff.yaml,$(EQUIV_VERSION))

$(2)/diff/report.json: $(2)/stamps/diff.sig
	@mkdir -p $(2)/logs
	THREADS=$(THREADS) $(EQUIV_DIFF_RUN) $(ECO_SYNTH) $(3)/5_final.v $(2)/diff 2>&1 | tee $(2)/logs/diff.log

$(2)/eco_patch.tcl $(2)/eco_patch.json &: $(2)/diff/report.json scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(3)/5_final.v --new $(ECO_SYNTH) --points $(2)/diff/report.json \
	  --liberty $(ECO_LIBERTY) --constant scan_en=0 --out $(2)/eco_patch.tcl --summary $(2)/eco_patch.json \
	  > $(2)/logs/eco_patch.log

$(2)/stamps/eco.sig: $(2)/eco_patch.tcl FORCE
	$$(call signature,$(ECO_FLOW) $(2)/eco_patch.tcl $(3)/5_final.odb $(4)/views/gjk_cluster.lef,$(PNR_VERSION))

$(2)/4_eco.odb $(2)/4_eco.def &: $(2)/stamps/eco.sig
	@mkdir -p $(2)/logs
	BUILD_DIR=$(2) ECO_START=$(3) CLUSTER_DIR=$(4) THREADS=$(THREADS) $(PNR_RUN) flow/eco/metal_eco.tcl 2>&1 \
	  | tee $(2)/logs/4_eco.log

$(2)/stamps/final.sig: $(2)/4_eco.odb FORCE
	$$(call signature,$(ECO_FINAL_FLOW) $(2)/4_eco.odb $(4)/5_final.gds $(4)/views/gjk_cluster.lef \
	  $(4)/views/gjk_cluster_SS.lib $(4)/views/gjk_cluster_FF.lib,$(PNR_VERSION))

$(2)/5_final.odb $(2)/5_final.def $(2)/5_final.gds $(2)/5_final.v $(2)/5_final.SS.spef $(2)/5_final.TT.spef \
  $(2)/5_final.FF.spef &: $(2)/stamps/final.sig
	BUILD_DIR=$(2) CLUSTER_DIR=$(4) THREADS=$(THREADS) MODE_SDC=constraints/gjk_top.func.sdc \
	  $(PNR_RUN) flow/gjk_top/final.tcl 2>&1 | tee $(2)/logs/5_final.log
endef

$(eval $(call eco_revision,base,$(ECO_DIR)/gjk_top,build/gjk_top,build/gjk_cluster))
$(eval $(call eco_revision,narrow,$(ECO_DIR)/narrow/gjk_top,build/narrow/gjk_top,build/narrow/gjk_cluster))
