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
  $(filter-out flow/common/picture.tcl flow/common/handoff.tcl flow/common/leakage.tcl,$(wildcard flow/common/*.tcl))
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

# own checks of the ECO layouts
# Each revision's checks run on its ECO top and its release 1.1 cluster, the reset check on the
# patched RTL, with the spare cells that the
# change uses exempt from the spare rules. The narrow ECO top's pins are compared with the base ECO
# top's, and the spare check must fail on the base ECO top when it is not told which spares are used.
.PHONY: eco-check-own eco-check-spares-bad

eco-check-own:
	status=0; \
	  $(MAKE) -k -j 4 REVISION=base CHECK_TOP_DIR=$(ECO_DIR)/gjk_top CHECKS_DIR=$(ECO_DIR)/checks \
	    CHECK_TOP_SPARES_USED=$(ECO_DIR)/gjk_top/eco_spares_used.txt RESET_X_DESIGN=gjk_top-eco check-own \
	    || status=1; \
	  $(MAKE) -k -j 4 REVISION=narrow CHECK_TOP_DIR=$(ECO_DIR)/narrow/gjk_top CHECKS_DIR=$(ECO_DIR)/narrow/checks \
	    CHECK_TOP_SPARES_USED=$(ECO_DIR)/narrow/gjk_top/eco_spares_used.txt RESET_X_DESIGN=gjk_top-eco check-own \
	    || status=1; \
	  $(MAKE) CHECKS_DIR=$(ECO_DIR)/checks BASE_TOP_DEF=$(ECO_DIR)/gjk_top/5_final.def \
	    NARROW_TOP_DEF=$(ECO_DIR)/narrow/gjk_top/5_final.def check-pins || status=1; \
	  $(MAKE) eco-check-spares-bad || status=1; \
	  exit $$status

eco-check-spares-bad:
	@mkdir -p $(ECO_DIR)/checks/logs
	status=0; LEVEL=gjk_top BUILD_DIR=$(ECO_DIR)/checks/gjk_top CLUSTER_DIR=build/gjk_cluster THREADS=1 \
	  DEF=$(ECO_DIR)/gjk_top/5_final.def $(OPENROAD_RUN) scripts/check_spares.tcl \
	  > $(ECO_DIR)/checks/logs/check_spares.undeclared.bad.log 2>&1 || status=$$?; \
	  grep 'check_spares: FAIL' $(ECO_DIR)/checks/logs/check_spares.undeclared.bad.log; test $$status -eq 1

# hand-off of the ECO top of a revision
# GDS, netlist, DEF, SPEF, Liberty and LEF of the ECO top, written as for release 1.1. Its own LEF and
# pin table must equal release 1.1's, whose hand-off comes first; the LEF is compared pin by pin, since
# a database read from a DEF lists the supply pins first. The SDC of both modes is release 1.1's,
# copied from there: the change keeps the clock tree (the ECO's frozen check), and the SDC written
# from the ECO database picks other reference registers of equal arrival. The summaries come from the
# ECO's sign-off run.
ECO_HANDOFF_ROOT = build/handoff/eco/$(REVISION)
ECO_HANDOFF_TOP = $(if $(filter narrow,$(REVISION)),$(ECO_DIR)/narrow/gjk_top,$(ECO_DIR)/gjk_top)
ECO_HANDOFF_CONFIG = gjk_top$(HANDOFF_SUFFIX)-eco

.PHONY: eco-handoff

eco-handoff:
	rm -rf $(ECO_HANDOFF_ROOT)
	@mkdir -p $(ECO_HANDOFF_ROOT)/gjk_top $(ECO_HANDOFF_ROOT)/logs $(SUMMARY_DIR)
	python3 scripts/handoff_summary.py --timing $(SUMMARY_DIR)/$(REVISION)-eco.timing.txt \
	  --ir $(SUMMARY_DIR)/$(REVISION)-eco.ir.txt build/signoff/gjk_cluster$(HANDOFF_SUFFIX)/report.json \
	  build/signoff/$(ECO_HANDOFF_CONFIG)/report.json
	LEVEL=gjk_top BUILD_DIR=$(ECO_HANDOFF_TOP) CLUSTER_DIR=$(HANDOFF_CLUSTER_BUILD) HANDOFF_DIR=$(ECO_HANDOFF_ROOT)/gjk_top \
	  REVISION=$(REVISION) THREADS=$(THREADS) $(PNR_RUN) flow/common/handoff.tcl 2>&1 | tee $(ECO_HANDOFF_ROOT)/logs/gjk_top.log
	for type in odb def gds v; do cp $(ECO_HANDOFF_TOP)/5_final.$$type $(ECO_HANDOFF_ROOT)/gjk_top/gjk_top.$$type; done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO_HANDOFF_TOP)/5_final.$$corner.spef $(ECO_HANDOFF_ROOT)/gjk_top/gjk_top_$$corner.spef; done
	cmp <(grep -v '^#' $(ECO_HANDOFF_ROOT)/gjk_top/gjk_top.pins.txt) <(grep -v '^#' $(HANDOFF_ROOT)/gjk_top/gjk_top.pins.txt) \
	  || { echo "eco-handoff: the ECO top's pins differ from release 1.1"; exit 1; }
	python3 scripts/compare_lef.py $(HANDOFF_ROOT)/gjk_top/gjk_top.lef $(ECO_HANDOFF_ROOT)/gjk_top/gjk_top.lef \
	  | tee $(ECO_HANDOFF_ROOT)/logs/compare_lef.log
	tclsh tests/cases/move_lef_pin.tcl $(ECO_HANDOFF_ROOT)/gjk_top/gjk_top.lef $(ECO_HANDOFF_ROOT)/logs/moved_pin.lef
	status=0; python3 scripts/compare_lef.py $(HANDOFF_ROOT)/gjk_top/gjk_top.lef $(ECO_HANDOFF_ROOT)/logs/moved_pin.lef \
	  > $(ECO_HANDOFF_ROOT)/logs/compare_lef.bad.log 2>&1 || status=$$?; \
	  grep 'compare_lef: FAIL pin clk' $(ECO_HANDOFF_ROOT)/logs/compare_lef.bad.log; test $$status -eq 1
	rm -f $(ECO_HANDOFF_ROOT)/logs/moved_pin.lef
	for file in gjk_top.func.sdc gjk_top.shift.sdc; do \
	  cp $(HANDOFF_ROOT)/gjk_top/$$file $(ECO_HANDOFF_ROOT)/gjk_top/$$file; done
	@missing=0; for file in $(call handoff_level_files,gjk_top); do \
	  eco_file=$(ECO_HANDOFF_ROOT)/gjk_top/$$(basename $$file); \
	  test -s $$eco_file || { echo "eco-handoff: $$eco_file is missing or empty"; missing=1; }; done; exit $$missing
	@echo "eco-handoff: the $(REVISION) ECO top in $(ECO_HANDOFF_ROOT), with its own LEF and the SDC of release 1.1"

# slack at the rewired registers, in the ECO top and in its release 1.1 start
.PHONY: eco-paths

eco-paths:
	for dir in build/gjk_top $(ECO_DIR)/gjk_top build/narrow/gjk_top $(ECO_DIR)/narrow/gjk_top; do \
	  cluster=$$(case $$dir in *narrow*) echo build/narrow/gjk_cluster ;; *) echo build/gjk_cluster ;; esac); \
	  BUILD_DIR=$$dir CLUSTER_DIR=$$cluster THREADS=4 $(PNR_RUN) flow/eco/touched_paths.tcl 2>&1 \
	    | grep 'slack\|rror'; \
	done

# picture of the base ECO top around the spare cells that the change uses, with the wires that it
# added and removed on M1 to M3, drawn in batch from the GDS of release 1.1 and of the ECO top
.PHONY: eco-picture

eco-picture:
	@mkdir -p runs/images
	python3 scripts/eco_picture.py --before build/gjk_top/5_final.gds --after $(ECO_DIR)/gjk_top/5_final.gds \
	  --def $(ECO_DIR)/gjk_top/5_final.def --spares $(ECO_DIR)/gjk_top/eco_spares_used.txt \
	  --png runs/images/gjk_top-eco.png
