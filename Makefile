# Tetbury-GJK build: synthesis, layout stages, checks and simulation (tool commands in tools/tools.mk)

include tools/tools.mk
include tests/mutants/mutants.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= gjk_cluster
MODE ?= func
# Threads of each layout stage: the flow repeats its layouts exactly at a fixed count, and the
# recorded sign-off runs were made at 8.
THREADS ?= 8
TEST ?=
SIM_ARGS ?=
# The 900 MHz grade reads its own constraints of each mode (GRADE is set below).
MODE_SDC = constraints/$(LEVEL)$(if $(GRADE),-900).$(MODE).sdc

# revisions
# The narrow revision (REVISION=narrow) is laid out in build/narrow from the base revision's synthesized
# netlists, with no synthesis of its own, and its top restores the base revision's pin file.
# The 900 MHz speed grade (REVISION=900) is synthesized and laid out in build/900 from the same RTL
# with the grade's constraints (constraints/LEVEL-900.MODE.sdc), in the base outline, and its top
# restores the base revision's pin file too.
# The low-power revision (REVISION=lp) is synthesized from the gated variant of the RTL, which its
# design files (designs/LEVEL-lp.json) select, and laid out in build/lp with the base revision's
# constraints, outline and top pin file.
REVISION ?= base
export REVISION
REVISION_DIR := $(if $(filter narrow 900 lp,$(REVISION)),build/$(REVISION),build)
DESIGN_NAME := $(LEVEL)$(if $(filter lp,$(REVISION)),-lp)
BUILD_DIR ?= $(REVISION_DIR)/$(LEVEL)
BASE_NETLIST := build/$(LEVEL)/synth/synth.v
BASE_PINS := build/gjk_top/pins.tcl
GRADE := $(filter 900,$(REVISION))

# trial sizes: LANES=N reads a copy of the package with that many lanes, in a build folder of its own
ifneq ($(LANES),)
BUILD_DIR := build/$(LEVEL)-lanes$(LANES)
GJK_PKG := $(BUILD_DIR)/gjk_pkg.sv
endif

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
CLUSTER_DIR ?= $(REVISION_DIR)/gjk_cluster
ifeq ($(LEVEL),gjk_cluster)
override CLUSTER_DIR := $(BUILD_DIR)
endif
SYNTH_NETLIST := $(if $(filter narrow,$(REVISION)),$(BASE_NETLIST),$(BUILD_DIR)/synth/synth.v)
NARROW_PINS := $(if $(and $(filter narrow 900 lp,$(REVISION)),$(filter gjk_top,$(LEVEL))),$(BASE_PINS))
NARROW_SCAN_ORDER := $(if $(filter narrow,$(REVISION)),build/$(LEVEL)/scan_order.txt)
STAGE_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) MODE_SDC=$(MODE_SDC) CLUSTER_DIR=$(CLUSTER_DIR) \
  REVISION=$(REVISION) NETLIST=$(SYNTH_NETLIST) $(if $(NARROW_PINS),BASE_PINS=$(NARROW_PINS)) \
  $(if $(NARROW_SCAN_ORDER),SCAN_ORDER=$(NARROW_SCAN_ORDER))

# stage inputs
# A stage is redone when the checksum of its inputs changes, not when a file is merely touched. The
# grade's constraints are inputs of the grade's stages only.
GRADE_CONSTRAINTS := $(wildcard constraints/*-900.*.sdc)
CONSTRAINTS := $(filter-out $(if $(GRADE),,$(GRADE_CONSTRAINTS)),$(wildcard constraints/*.sdc))
DESIGN_FILE := $(wildcard designs/$(DESIGN_NAME).json)
RTL := $(shell tclsh scripts/design_files.tcl $(DESIGN_NAME) rtl)
# The picture and hand-off scripts in flow/common read finished layouts and are no stage input, and
# the leakage recovery is an input of its own stage only.
FLOW_COMMON := flow/outlines.tcl $(filter-out flow/common/picture.tcl flow/common/handoff.tcl flow/common/leakage.tcl,\
  $(wildcard flow/common/*.tcl)) flow/$(LEVEL)/setup.tcl
CLUSTER_VIEW_FILES := $(addprefix $(CLUSTER_DIR)/views/,gjk_cluster.lef gjk_cluster_SS.lib gjk_cluster_TT.lib \
  gjk_cluster_FF.lib)
CLUSTER_VIEWS := $(if $(filter gjk_top,$(LEVEL)),$(CLUSTER_VIEW_FILES))

SYNTH_INPUTS := tools/synth.tcl scripts/design_files.tcl $(DESIGN_FILE) $(RTL) $(CONSTRAINTS) $(GJK_PKG)
FLOORPLAN_INPUTS := flow/$(LEVEL)/floorplan.tcl $(wildcard flow/$(LEVEL)/pdn.tcl) $(FLOW_COMMON) \
  $(CONSTRAINTS) $(CLUSTER_VIEWS) $(SYNTH_NETLIST) $(NARROW_PINS)
PLACE_INPUTS := flow/$(LEVEL)/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/1_floorplan.odb \
  $(NARROW_SCAN_ORDER)
CTS_INPUTS := flow/$(LEVEL)/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/2_place.odb
ROUTE_INPUTS := flow/$(LEVEL)/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/3_cts.odb
ECO_INPUTS := flow/$(LEVEL)/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/4_route.odb
# The low-power revision recovers leakage after the ECO and finishes from that database. A level with an
# ECO script finishes from the ECO's database, any other from the routed one.
LEAKAGE_INPUTS := flow/$(LEVEL)/leakage.tcl flow/common/leakage.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/4_eco.odb
ROUTED := $(if $(filter lp,$(REVISION)),4_leakage,$(if $(wildcard flow/$(LEVEL)/eco.tcl),4_eco,4_route))
CLUSTER_LAYOUT := $(if $(filter gjk_top,$(LEVEL)),$(CLUSTER_DIR)/5_final.gds)
FINAL_INPUTS := flow/$(LEVEL)/final.tcl flow/common/gds_merge.py $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) \
  $(CLUSTER_LAYOUT) $(BUILD_DIR)/$(ROUTED).odb
FINAL_FILES := $(addprefix $(BUILD_DIR)/5_final.,odb def gds v SS.spef TT.spef FF.spef)

# Writes the checksums of $(1) and the words $(2) to the target, replacing it only when they differ.
define signature
	@mkdir -p $(@D)
	@{ sha1sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs flow/LEVEL/$(1).tcl in the place-and-route tool, logged as $(2).
define stage
	@mkdir -p $(LOGS)
	$(STAGE_ENV) $(PNR_RUN) flow/$(LEVEL)/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

.PHONY: synth floorplan place cts route eco leakage final views cluster-views ci ci-cluster equiv sim lint picture power-sources signoff clean FORCE

# synthesis
synth: $(BUILD_DIR)/synth/synth.v

$(STAMPS)/synth.sig: $(GJK_PKG) FORCE
	$(call signature,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(LEVEL) $(GJK_PKG)$(if $(GRADE), $(MODE_SDC)))

$(BUILD_DIR)/gjk_pkg.sv: rtl/gjk_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q 'parameter int LANES = $(LANES);' $@

$(BUILD_DIR)/synth/synth.v: $(STAMPS)/synth.sig
	@mkdir -p $(LOGS) $(@D)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) GJK_PKG=$(GJK_PKG) $(if $(GRADE),SDC=$(MODE_SDC)) DESIGN=$(DESIGN_NAME) \
	  $(SYNTH_RUN) $(LEVEL) 2>&1 \
	  | tee $(LOGS)/synth.log
	cat $(BUILD_DIR)/synth/cell_counts.rpt

# layout stages
floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
route: $(BUILD_DIR)/4_route.odb
eco: $(BUILD_DIR)/4_eco.odb
leakage: $(BUILD_DIR)/4_leakage.odb
final: $(BUILD_DIR)/5_final.odb

$(STAMPS)/floorplan.sig: $(SYNTH_NETLIST) $(NARROW_PINS) FORCE
	$(call signature,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(MODE_SDC) $(REVISION))

# The narrow revision takes the base revision's netlist and top pin file, made by the base's own stages,
# and the 900 MHz grade its top pin file.
ifeq ($(REVISION),narrow)
$(BASE_NETLIST): FORCE
	$(MAKE) LEVEL=$(LEVEL) REVISION=base BUILD_DIR=build/$(LEVEL) synth
endif

ifneq ($(filter narrow 900 lp,$(REVISION)),)
$(BASE_PINS): FORCE
	$(MAKE) LEVEL=gjk_top REVISION=base BUILD_DIR=build/gjk_top CLUSTER_DIR=build/gjk_cluster floorplan
endif

ifeq ($(REVISION),narrow)
$(NARROW_SCAN_ORDER): FORCE
	$(MAKE) LEVEL=$(LEVEL) REVISION=base BUILD_DIR=build/$(LEVEL) CLUSTER_DIR=build/gjk_cluster place
endif

$(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/1_floorplan.def &: $(STAMPS)/floorplan.sig
	$(call stage,floorplan,1_floorplan)

$(STAMPS)/place.sig: $(BUILD_DIR)/1_floorplan.odb $(NARROW_SCAN_ORDER) FORCE
	$(call signature,$(PLACE_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/2_place.odb $(BUILD_DIR)/2_place.def &: $(STAMPS)/place.sig
	$(call stage,place,2_place)

$(STAMPS)/cts.sig: $(BUILD_DIR)/2_place.odb FORCE
	$(call signature,$(CTS_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/3_cts.odb $(BUILD_DIR)/3_cts.def &: $(STAMPS)/cts.sig
	$(call stage,cts,3_cts)

$(STAMPS)/route.sig: $(BUILD_DIR)/3_cts.odb FORCE
	$(call signature,$(ROUTE_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/4_route.odb $(BUILD_DIR)/4_route.def &: $(STAMPS)/route.sig
	$(call stage,route,4_route)

$(STAMPS)/eco.sig: $(BUILD_DIR)/4_route.odb FORCE
	$(call signature,$(ECO_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/4_eco.odb $(BUILD_DIR)/4_eco.def &: $(STAMPS)/eco.sig
	$(call stage,eco,4_eco)

$(STAMPS)/leakage.sig: $(BUILD_DIR)/4_eco.odb FORCE
	$(call signature,$(LEAKAGE_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/4_leakage.odb $(BUILD_DIR)/4_leakage.def &: $(STAMPS)/leakage.sig
	$(call stage,leakage,4_leakage)

# final database, netlist, GDS, parasitics by corner and timing by mode and corner
$(STAMPS)/final.sig: $(BUILD_DIR)/$(ROUTED).odb $(CLUSTER_LAYOUT) FORCE
	$(call signature,$(FINAL_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(FINAL_FILES) &: $(STAMPS)/final.sig
	$(call stage,final,5_final)

# cluster views for the top: LEF and one Liberty file a corner, from the final cluster database and its
# parasitics, next to its GDS
VIEW_INPUTS := flow/gjk_cluster/abstract.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
  $(addprefix $(BUILD_DIR)/5_final.,odb SS.spef TT.spef FF.spef)

views:
	$(MAKE) LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) MODE=func final
	$(MAKE) LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) MODE=func cluster-views

cluster-views: $(CLUSTER_VIEW_FILES)

$(STAMPS)/views.sig: FORCE
	$(call signature,$(VIEW_INPUTS),$(PNR_VERSION))

$(CLUSTER_VIEW_FILES) &: $(STAMPS)/views.sig
	$(call stage,abstract,abstract)

ifeq ($(LEVEL),gjk_top)
$(STAMPS)/floorplan.sig: views
endif

# equivalence
# The placed netlist, as the flow leaves it with scan stitched, is proved equal to the RTL.
$(BUILD_DIR)/2_place.v: $(BUILD_DIR)/2_place.odb scripts/write_netlist.tcl
	ODB=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(LOGS)/2_place_netlist.log

equiv: $(BUILD_DIR)/2_place.v
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) DESIGN=$(DESIGN_NAME) $(EQUIV_RUN) $(LEVEL) $< $(BUILD_DIR)/equiv $(BUILD_DIR)/synth/stages 2>&1 \
	  | tee $(LOGS)/equiv.log

# continuous integration
# The floorplan check must also fail on a copy of the placed cluster with one bank turned away from
# the lanes, which shows that it can fail.
ci-cluster:
	$(MAKE) LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) MODE=func place
	LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CLUSTER_DIR)/logs/check_floorplan.log
	tclsh tests/cases/flip_bank.tcl $(CLUSTER_DIR)/2_place.def $(CLUSTER_DIR)/flipped_bank.def
	status=0; LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) DEF=$(CLUSTER_DIR)/flipped_bank.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CLUSTER_DIR)/logs/check_flipped.log 2>&1 || status=$$?; \
	  grep 'FAIL' $(CLUSTER_DIR)/logs/check_flipped.log; test $$status -eq 1
	signoff run signoff/gjk_cluster.toml --early $(CLUSTER_DIR)/2_place.def
	$(MAKE) LEVEL=gjk_cluster BUILD_DIR=$(CLUSTER_DIR) MODE=func equiv

# Each step prints its wall time, so that the log shows where the time goes. Three independent strands
# run side by side: the top's bench, coverage and mutants; the other configurations' benches; and the
# unit benches, the cluster's placement and the top's early sign-off.
CI_START = start=$$(date +%s)
ci_took = echo "ci: $(1) took $$(( $$(date +%s) - start )) s"

.PHONY: ci-top-bench ci-benches ci-layout

ci:
	$(MAKE) -j 3 --output-sync=target ci-top-bench ci-benches ci-layout

ci-top-bench:
	$(CI_START); signoff run signoff/gjk_top.toml --only lock,design,bench,coverage,mutants; \
	  $(call ci_took,top bench coverage and mutants)

ci-benches:
	$(CI_START); signoff run signoff/gjk_cluster.toml --only lock,design,bench,coverage; \
	  $(call ci_took,cluster bench and coverage)
	$(CI_START); for level in gjk_cluster gjk_top; do \
	    signoff run signoff/$$level-lp.toml --only lock,design,bench || exit 1; done; \
	  $(MAKE) lp-gate-proof lp-gate-proof-bad; \
	  $(call ci_took,lock design and bench of the low-power revision and its gate proof)
	$(CI_START); for level in gjk_cluster gjk_top; do \
	    signoff run signoff/$$level-900.toml --only lock,design || exit 1; done; \
	  $(call ci_took,lock and design of the 900 MHz grade)

ci-layout:
	$(CI_START); $(MAKE) unit unit-mutants bench-flat-cases; $(call ci_took,unit benches and surviving mutants)
	$(CI_START); $(MAKE) ci-cluster; $(call ci_took,cluster placement and its checks)
	$(CI_START); $(MAKE) LEVEL=gjk_top synth; $(call ci_took,top synthesis)
	$(CI_START); signoff run signoff/gjk_top.toml --early build/gjk_top/synth/synth.v; \
	  $(call ci_took,top early sign-off)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# feed points of the top's supply for the IR check, from the top's grid
power-sources:
	POWER_DEF=$(REVISION_DIR)/gjk_top/2_place.def \
	  POWER_TOML=signoff/gjk_top$(if $(filter narrow,$(REVISION)),-narrow).sources.toml \
	  POWER_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(CLUSTER_DIR)/views/gjk_cluster.lef" \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# layout pictures of the final layouts
# The base top goes into the README, and each level of each revision into the run records. The
# pictures are drawn from the final DEF, because the open viewer reads an older database format.
PICTURE_SUFFIX := $(if $(filter narrow 900 lp,$(REVISION)),-$(REVISION))
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x64.lef \
  $(PLATFORM_LEF)/fakeram7_128x64.lef
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl

picture:
	@mkdir -p doc/images runs/images
	PICTURE_DEF=$(REVISION_DIR)/gjk_cluster/5_final.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_PNG=runs/images/gjk_cluster$(PICTURE_SUFFIX).png PICTURE_WIDTH=400 $(PICTURE_RUN)
	PICTURE_DEF=$(REVISION_DIR)/gjk_top/5_final.def \
	  PICTURE_LEFS="$(PICTURE_LEFS) $(REVISION_DIR)/gjk_cluster/views/gjk_cluster.lef" \
	  PICTURE_PNG=runs/images/gjk_top$(PICTURE_SUFFIX).png PICTURE_WIDTH=800 $(PICTURE_RUN)
	$(if $(PICTURE_SUFFIX),,PICTURE_DEF=build/gjk_top/5_final.def \
	  PICTURE_LEFS="$(PICTURE_LEFS) build/gjk_cluster/views/gjk_cluster.lef" \
	  PICTURE_PNG=doc/images/gjk_top.png PICTURE_WIDTH=480 $(PICTURE_RUN))

# simulation of the top-level testbench: make sim TEST=name
# A run passes only when the bench ends with BENCH PASS and reports no failure.
SIM_TOP = $(shell tclsh scripts/design_files.tcl gjk_top bench_top)
SIM_FILES = $(shell tclsh scripts/design_files.tcl gjk_top sim)
SIM_LOG = build/sim/$(or $(TEST),default).log

sim:
	@mkdir -p build/sim
	$(SIM_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(SIM_FILES) $(if $(TEST),+test=$(TEST)) $(SIM_ARGS) 2>&1 \
	  | tee $(SIM_LOG)
	grep -q '^BENCH PASS' $(SIM_LOG)
	! grep -q 'BENCH FAIL' $(SIM_LOG)

# lint of the RTL with the macro and clock gate models
# Case statements over the Johnson unit's register and program codes list only the codes in use.
lint:
	verilator --lint-only -Wno-CASEINCOMPLETE --top-module gjk_top \
	  $(shell tclsh scripts/design_files.tcl gjk_top rtl) $(wildcard tb/models/*.sv)

clean:
	rm -rf $(BUILD_DIR)

# full sign-off
# Two strands run side by side. The layout strand builds every revision from its sources to GDS, in
# the order base, narrow, the 900 MHz grade and the low-power revision, and marks each one ready in
# build/signoff-ready as it ends. It then runs the own checks of each revision, the pin
# comparisons, and the low-power revision's gate
# proof, lockstep against the base, SRAM enable counts and record figures. The sign-off strand waits
# for each mark and runs the sign-off command on that revision's configurations, one at a time and
# cluster first, because the top's run reads the cluster's. The sign-off runs are the longer strand,
# so they start as soon as the base is laid out. Every step runs even after a miss, and the target
# fails at the end if any of them failed. SIGNOFF_ARGS passes options to each sign-off run, for
# example --record, and a release run (--release) follows a recorded one, whose figures it compares.
# The layout strand's log is build/signoff-ready/layouts.log. A flat timing session of the own checks
# takes up to 16 GB and a top's sign-off run about 12 GB, so while sign-off runs, the own checks run
# one flat timing session at a time, and three once the sign-off strand has ended.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
SIGNOFF_READY := build/signoff-ready
SIGNOFF_ORDER := base:gjk_cluster base:gjk_top narrow:gjk_cluster-narrow narrow:gjk_top-narrow \
  900:gjk_cluster-900 900:gjk_top-900 lp:gjk_cluster-lp lp:gjk_top-lp

.PHONY: signoff-layouts signoff-runs

signoff:
	rm -rf $(SIGNOFF_READY)
	mkdir -p $(SIGNOFF_READY)
	echo 1 > $(SIGNOFF_READY)/sta_slots
	status=0; \
	  $(MAKE) --no-print-directory STA_SLOTS=$(SIGNOFF_READY)/sta_slots signoff-layouts \
	    > $(SIGNOFF_READY)/layouts.log 2>&1 & layouts=$$!; \
	  $(MAKE) --no-print-directory signoff-runs || status=1; \
	  echo 3 > $(SIGNOFF_READY)/sta_slots; \
	  wait $$layouts || status=1; \
	  tail -n 40 $(SIGNOFF_READY)/layouts.log; \
	  grep -q '^signoff-layouts: every step passed' $(SIGNOFF_READY)/layouts.log || status=1; \
	  exit $$status

# Each revision is marked ready even when a step of it failed, so that the sign-off strand never
# waits in vain; its sign-off run then fails on what is missing.
signoff-layouts:
	status=0; \
	  for revision in base narrow; do \
	    $(MAKE) REVISION=$$revision LEVEL=gjk_cluster views || status=1; \
	    $(MAKE) REVISION=$$revision LEVEL=gjk_top final || status=1; \
	    touch $(SIGNOFF_READY)/$$revision; \
	  done; \
	  for revision in 900 lp; do \
	    $(MAKE) REVISION=$$revision LEVEL=gjk_cluster views || status=1; \
	    $(MAKE) REVISION=$$revision LEVEL=gjk_top final || status=1; \
	    touch $(SIGNOFF_READY)/$$revision; \
	  done; \
	  for revision in base narrow; do \
	    $(MAKE) -k -j 4 REVISION=$$revision check-own || status=1; \
	  done; \
	  $(MAKE) REVISION=base check-pins || status=1; \
	  $(MAKE) -k -j 4 REVISION=900 check-own || status=1; \
	  $(MAKE) check-pins-grade || status=1; \
	  $(MAKE) -k -j 4 REVISION=lp check-own || status=1; \
	  $(MAKE) check-pins-lp || status=1; \
	  $(MAKE) lp-gate-proof lp-lockstep lp-enable-counts lp-figures || status=1; \
	  if [ $$status -eq 0 ]; then echo "signoff-layouts: every step passed"; \
	  else echo "signoff-layouts: a step failed"; fi; \
	  exit $$status

signoff-runs:
	status=0; \
	  for entry in $(SIGNOFF_ORDER); do \
	    revision=$${entry%%:*}; config=$${entry##*:}; \
	    until [ -e $(SIGNOFF_READY)/$$revision ]; do sleep 15; done; \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  done; \
	  exit $$status

# hand-off views of a revision
# Every level's final files, renamed after the level, its SDC by mode and its pin table go to
# build/handoff/REVISION/LEVEL, and the timing, IR and power summaries of both levels to runs/summary.
# Nothing is rebuilt here, so a missing file fails the target. The summaries come from the
# revision's whole sign-off runs and fail unless those runs judged the files in the build folders.
HANDOFF_ROOT ?= build/handoff/$(REVISION)
SUMMARY_DIR ?= runs/summary
HANDOFF_CLUSTER_BUILD ?= $(REVISION_DIR)/gjk_cluster
HANDOFF_TOP_BUILD ?= $(REVISION_DIR)/gjk_top
HANDOFF_SUFFIX := $(if $(filter narrow 900 lp,$(REVISION)),-$(REVISION))
HANDOFF_REPORTS ?= build/signoff/gjk_cluster$(HANDOFF_SUFFIX)/report.json build/signoff/gjk_top$(HANDOFF_SUFFIX)/report.json
HANDOFF_CORNERS := SS TT FF

handoff_level_files = $(addprefix $(HANDOFF_ROOT)/$(1)/,$(1).odb $(1).def $(1).gds $(1).v $(1).lef $(1).pins.txt \
  $(1).func.sdc $(1).shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib))
HANDOFF_FILES = $(call handoff_level_files,gjk_cluster) $(call handoff_level_files,gjk_top) \
  $(SUMMARY_DIR)/$(REVISION).timing.txt $(SUMMARY_DIR)/$(REVISION).ir.txt $(SUMMARY_DIR)/$(REVISION).power.txt

# Writes the SDC, pin table and, at the top, the abstract and timing views of level $(1) from build
# folder $(2), then copies the final files of the folder.
define handoff_level
	@mkdir -p $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/logs
	LEVEL=$(1) BUILD_DIR=$(2) CLUSTER_DIR=$(HANDOFF_CLUSTER_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) \
	  REVISION=$(REVISION) THREADS=$(THREADS) $(PNR_RUN) flow/common/handoff.tcl 2>&1 | tee $(HANDOFF_ROOT)/logs/$(1).log
	for type in odb def gds v; do cp $(2)/5_final.$$type $(HANDOFF_ROOT)/$(1)/$(1).$$type; done
	for corner in $(HANDOFF_CORNERS); do cp $(2)/5_final.$$corner.spef $(HANDOFF_ROOT)/$(1)/$(1)_$$corner.spef; done
endef

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_ROOT)
	@mkdir -p $(SUMMARY_DIR)
	python3 scripts/handoff_summary.py --timing $(SUMMARY_DIR)/$(REVISION).timing.txt \
	  --ir $(SUMMARY_DIR)/$(REVISION).ir.txt --power $(SUMMARY_DIR)/$(REVISION).power.txt $(HANDOFF_REPORTS)
	$(call handoff_level,gjk_cluster,$(HANDOFF_CLUSTER_BUILD))
	cp $(HANDOFF_CLUSTER_BUILD)/views/gjk_cluster.lef $(HANDOFF_ROOT)/gjk_cluster/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_CLUSTER_BUILD)/views/gjk_cluster_$$corner.lib $(HANDOFF_ROOT)/gjk_cluster/; done
	$(call handoff_level,gjk_top,$(HANDOFF_TOP_BUILD))
	@missing=0; for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; done; \
	  exit $$missing
	@echo "handoff: $(words $(HANDOFF_FILES)) files for the $(REVISION) revision"
	$(if $(filter 900 lp,$(REVISION)),$(MAKE) SLOT_REVISION=$(REVISION) grade-handoff-compare)

# The grade and the low-power revision take the base revision's slot: the top LEF and pin table must
# equal the base's, whose hand-off (make handoff REVISION=base) comes first. The low-power abstract
# also obstructs the RVT implant layers, which no router reads, so those are left out of its comparison.
SLOT_REVISION ?= 900
RVT_IMPLANTS := --skip-obs-layers RVTN,RVTP
SLOT_SKIP_LAYERS = $(if $(filter lp,$(SLOT_REVISION)),$(RVT_IMPLANTS))
.PHONY: grade-handoff-compare
grade-handoff-compare:
	python3 scripts/compare_lef.py $(SLOT_SKIP_LAYERS) build/handoff/base/gjk_top/gjk_top.lef \
	  build/handoff/$(SLOT_REVISION)/gjk_top/gjk_top.lef
	cmp <(grep -v '^#' build/handoff/base/gjk_top/gjk_top.pins.txt) \
	  <(grep -v '^#' build/handoff/$(SLOT_REVISION)/gjk_top/gjk_top.pins.txt) \
	  || { echo "handoff: the $(SLOT_REVISION) top's pins differ from the base's"; exit 1; }

# own checks
# Targets that the sign-off command does not measure, on the latest stage that each level has
# reached: make check-own. Every check is also run on a bad input written by tests/cases, on which
# it must fail: make check-own-bad. Inputs come from CHECK_TOP_DIR and CHECK_CLUSTER_DIR, results go
# to CHECKS_DIR, and CHECK_THREADS sets the threads of each timing session and each compile.
CHECKS_DIR ?= $(REVISION_DIR)/checks
CHECK_TOP_DIR ?= $(REVISION_DIR)/gjk_top
CHECK_CLUSTER_DIR ?= $(CLUSTER_DIR)
CHECK_THREADS ?= 3
# A flat timing session takes up to 16 GB. STA_SLOTS, where set, names a file that bounds how many
# run at once (scripts/sta_slot.sh), which the full sign-off uses beside its sign-off runs.
STA_SLOTS ?=
STA_RUN = $(if $(STA_SLOTS),scripts/sta_slot.sh $(STA_SLOTS) )sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
OPENROAD_RUN = openroad -no_init -no_splash -threads 1 -exit
CHECK_LOGS := $(CHECKS_DIR)/logs

latest_stage = $(firstword $(foreach stage,5_final 4_leakage 4_eco 4_route 3_cts 2_place,$(if $(wildcard $(1)/$(stage).odb),$(stage))))
CHECK_TOP_STAGE ?= $(call latest_stage,$(CHECK_TOP_DIR))
CHECK_CLUSTER_STAGE ?= $(call latest_stage,$(CHECK_CLUSTER_DIR))
CHECK_TOP_NETLIST := $(CHECKS_DIR)/gjk_top/$(CHECK_TOP_STAGE).v
CHECK_CLUSTER_NETLIST := $(CHECKS_DIR)/gjk_cluster/$(CHECK_CLUSTER_STAGE).v
CHECK_NETLISTS := $(CHECK_TOP_NETLIST) $(CHECK_CLUSTER_NETLIST)

.PHONY: check-own check-own-bad check-flat-timing check-clock-insertion check-channels check-vt check-scan \
  check-reset-x check-spares check-flat-timing-bad check-clock-insertion-bad check-channels-bad check-vt-bad \
  check-scan-bad check-reset-x-bad check-spares-bad

check-own: check-flat-timing check-clock-insertion check-channels check-vt check-scan check-reset-x check-spares

check-own-bad: check-flat-timing-bad check-clock-insertion-bad check-channels-bad check-vt-bad check-scan-bad \
  check-reset-x-bad check-spares-bad $(if $(GRADE),check-pins-grade-bad,$(if $(filter lp,$(REVISION)),check-pins-lp-bad \
  lp-gate-proof-bad lp-lockstep-bad,check-pins-bad))

# pins of the narrow top and of the 900 MHz grade's top against the base
# The bad inputs are written from the narrow DEF, one with a west pin a track off and one with two
# east pins swapped, and the comparison must fail on each. The grade's comparison keeps every edge
# (-same_outline): it must fail on the same two cases written from the grade's DEF, and on the
# narrow DEF, whose east edge moved.
BASE_TOP_DEF ?= build/gjk_top/5_final.def
NARROW_TOP_DEF ?= build/narrow/gjk_top/5_final.def
GRADE_TOP_DEF ?= build/900/gjk_top/5_final.def
GRADE_CHECK_LOGS ?= build/900/checks/logs
LP_TOP_DEF ?= build/lp/gjk_top/5_final.def
LP_CHECK_LOGS ?= build/lp/checks/logs
PIN_CASES := move_west_pin swap_east_pins

.PHONY: check-pins check-pins-bad check-pins-grade check-pins-grade-bad check-pins-lp check-pins-lp-bad

# The low-power revision takes the base revision's slot as the grade does, with the same comparison.
check-pins-lp:
	@mkdir -p $(LP_CHECK_LOGS)
	tclsh scripts/compare_pins.tcl -same_outline $(BASE_TOP_DEF) $(LP_TOP_DEF) 2>&1 | tee $(LP_CHECK_LOGS)/compare_pins.log

check-pins-lp-bad:
	@mkdir -p $(LP_CHECK_LOGS) build/lp/checks/bad
	for case in $(PIN_CASES); do \
	  tclsh tests/cases/$$case.tcl $(LP_TOP_DEF) build/lp/checks/bad/$$case.def; \
	  status=0; tclsh scripts/compare_pins.tcl -same_outline $(BASE_TOP_DEF) build/lp/checks/bad/$$case.def \
	    > $(LP_CHECK_LOGS)/compare_pins.$$case.bad.log 2>&1 || status=$$?; \
	  grep 'compare_pins: FAIL' $(LP_CHECK_LOGS)/compare_pins.$$case.bad.log; test $$status -eq 1; \
	  rm -f build/lp/checks/bad/$$case.def; \
	done

check-pins-grade:
	@mkdir -p $(GRADE_CHECK_LOGS)
	tclsh scripts/compare_pins.tcl -same_outline $(BASE_TOP_DEF) $(GRADE_TOP_DEF) 2>&1 \
	  | tee $(GRADE_CHECK_LOGS)/compare_pins.log

check-pins-grade-bad:
	@mkdir -p $(GRADE_CHECK_LOGS) build/900/checks/bad
	for case in $(PIN_CASES); do \
	  tclsh tests/cases/$$case.tcl $(GRADE_TOP_DEF) build/900/checks/bad/$$case.def; \
	  status=0; tclsh scripts/compare_pins.tcl -same_outline $(BASE_TOP_DEF) build/900/checks/bad/$$case.def \
	    > $(GRADE_CHECK_LOGS)/compare_pins.$$case.bad.log 2>&1 || status=$$?; \
	  grep 'compare_pins: FAIL' $(GRADE_CHECK_LOGS)/compare_pins.$$case.bad.log; test $$status -eq 1; \
	  rm -f build/900/checks/bad/$$case.def; \
	done
	status=0; tclsh scripts/compare_pins.tcl -same_outline $(BASE_TOP_DEF) $(NARROW_TOP_DEF) \
	  > $(GRADE_CHECK_LOGS)/compare_pins.moved_east_edge.bad.log 2>&1 || status=$$?; \
	  grep 'compare_pins: FAIL the east edge' $(GRADE_CHECK_LOGS)/compare_pins.moved_east_edge.bad.log; test $$status -eq 1

check-pins:
	@mkdir -p $(CHECK_LOGS)
	tclsh scripts/compare_pins.tcl $(BASE_TOP_DEF) $(NARROW_TOP_DEF) 2>&1 | tee $(CHECK_LOGS)/compare_pins.log

check-pins-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	for case in $(PIN_CASES); do \
	  tclsh tests/cases/$$case.tcl $(NARROW_TOP_DEF) $(CHECKS_DIR)/bad/$$case.def; \
	  status=0; tclsh scripts/compare_pins.tcl $(BASE_TOP_DEF) $(CHECKS_DIR)/bad/$$case.def \
	    > $(CHECK_LOGS)/compare_pins.$$case.bad.log 2>&1 || status=$$?; \
	  grep 'compare_pins: FAIL' $(CHECK_LOGS)/compare_pins.$$case.bad.log; test $$status -eq 1; \
	  rm -f $(CHECKS_DIR)/bad/$$case.def; \
	done

# stitched netlists of the stage, without taps, fill and decap
# They are written afresh on every call and never make a layout stage run.
$(CHECK_TOP_NETLIST): FORCE
	@mkdir -p $(@D)
	test -f $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb
	ODB=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1

$(CHECK_CLUSTER_NETLIST): FORCE
	@mkdir -p $(@D)
	test -f $(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).odb
	ODB=$(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).odb NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1

# parasitics
# A stage's own SPEF of the corner where it has one. Before that, the wires are estimated from the
# stage's placement, written from its DEF; a final database without SPEF fails.
CHECK_TOP_ESTIMATE := $(CHECKS_DIR)/gjk_top/$(CHECK_TOP_STAGE).estimated.spef
CHECK_CLUSTER_ESTIMATE := $(CHECKS_DIR)/gjk_cluster/$(CHECK_CLUSTER_STAGE).estimated.spef
level_spef = $(or $(wildcard $(1)/$(2).$(3).spef),$(if $(filter 5_final,$(2)),$(1)/$(2).$(3).spef,$(4)))
top_spef = $(call level_spef,$(CHECK_TOP_DIR),$(CHECK_TOP_STAGE),$(1),$(CHECK_TOP_ESTIMATE))
cluster_spef = $(call level_spef,$(CHECK_CLUSTER_DIR),$(CHECK_CLUSTER_STAGE),$(1),$(CHECK_CLUSTER_ESTIMATE))
CHECK_ESTIMATES := $(filter %.estimated.spef,$(call top_spef,SS) $(call cluster_spef,SS))

$(CHECK_TOP_ESTIMATE): FORCE
	@mkdir -p $(@D)
	LEVEL=gjk_top DEF=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def SPEF=$@ BUILD_DIR=$(@D) CLUSTER_DIR=$(CHECK_CLUSTER_DIR) \
	  THREADS=1 $(OPENROAD_RUN) scripts/estimate_spef.tcl > $(@:.spef=.log) 2>&1 || { tail -n 5 $(@:.spef=.log); exit 1; }

$(CHECK_CLUSTER_ESTIMATE): FORCE
	@mkdir -p $(@D)
	LEVEL=gjk_cluster DEF=$(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).def SPEF=$@ BUILD_DIR=$(@D) THREADS=1 \
	  $(OPENROAD_RUN) scripts/estimate_spef.tcl > $(@:.spef=.log) 2>&1 || { tail -n 5 $(@:.spef=.log); exit 1; }

# flat timing
# One session for each corner and mode: setup is judged at SS, hold at SS and FF.
FLAT_RUNS := SS.func SS.shift FF.func FF.shift
flat_corner = $(word 1,$(subst ., ,$(1)))
flat_mode = $(word 2,$(subst ., ,$(1)))
TOP_MODE_SDC = constraints/gjk_top$(if $(GRADE),-900).$(1).sdc
flat_env = TOP_NETLIST=$(CHECK_TOP_NETLIST) CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) SDC=$(call TOP_MODE_SDC,$(2)) \
  TOP_SPEF=$(call top_spef,$(1)) CLUSTER_SPEF=$(call cluster_spef,$(1)) \
  SPEF_REQUIRED=$(if $(filter 5_final,$(CHECK_TOP_STAGE)),1,0) CLOCK_TREE=$(if $(filter 2_place,$(CHECK_TOP_STAGE)),0,1) \
  REPORT_DIR=$(CHECKS_DIR)/reports CORNER=$(1) MODE=$(2)

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

check-flat-timing-%: $(CHECK_NETLISTS) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECK_LOGS)
	$(call flat_env,$(call flat_corner,$*),$(call flat_mode,$*)) $(STA_RUN) scripts/flat_timing.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/flat_timing.$*.log

check-flat-timing-bad: $(CHECK_NETLISTS) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/fast_clock.tcl $(call TOP_MODE_SDC,func) $(CHECKS_DIR)/bad/fast_clock.sdc
	status=0; $(call flat_env,SS,func) SDC=$(CHECKS_DIR)/bad/fast_clock.sdc REPORT_DIR=$(CHECKS_DIR)/bad \
	  $(STA_RUN) scripts/flat_timing.tcl \
	  > $(CHECK_LOGS)/flat_timing.bad.log 2>&1 || status=$$?; \
	  grep 'flat_timing: FAIL' $(CHECK_LOGS)/flat_timing.bad.log; test $$status -eq 1

# clock insertion and skew over every flop of both levels, flat at SS
check-clock-insertion: $(CHECK_NETLISTS) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECK_LOGS)
	$(call flat_env,SS,func) $(STA_RUN) scripts/clock_insertion.tcl 2>&1 | tee $(CHECK_LOGS)/clock_insertion.log

check-clock-insertion-bad: $(CHECK_NETLISTS) $(CHECK_ESTIMATES)
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/late_flop_clock.tcl $(CHECK_CLUSTER_NETLIST) $(CHECKS_DIR)/bad/late_flop_clock.v
	status=0; $(call flat_env,SS,func) CLUSTER_NETLIST=$(CHECKS_DIR)/bad/late_flop_clock.v $(STA_RUN) \
	  scripts/clock_insertion.tcl > $(CHECK_LOGS)/clock_insertion.bad.log 2>&1 || status=$$?; \
	  grep 'clock_insertion: FAIL' $(CHECK_LOGS)/clock_insertion.bad.log; test $$status -eq 1

# channels of the top and utilization of the cluster
# The cluster's utilization is the floorplan check's, which measures it as the plan defines it. The
# 900 MHz grade and the low-power revision stitch their chains again after the tree, so the check
# reads their final cluster, and their final top too, whose chains it then checks.
CHECK_CHAIN_STAGE := $(if $(filter 900 lp,$(REVISION)),$(CHECK_CLUSTER_STAGE),2_place)

check-channels:
	@mkdir -p $(CHECK_LOGS)
	BUILD_DIR=$(CHECKS_DIR)/gjk_top CLUSTER_DIR=$(CHECK_CLUSTER_DIR) THREADS=1 \
	  DEF=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def $(OPENROAD_RUN) scripts/check_channels.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/check_channels.log
	LEVEL=gjk_cluster BUILD_DIR=$(CHECKS_DIR)/gjk_cluster THREADS=1 DEF=$(CHECK_CLUSTER_DIR)/$(CHECK_CHAIN_STAGE).def \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECK_LOGS)/cluster_utilization.log 2>&1 \
	  || { grep 'check_floorplan:' $(CHECK_LOGS)/cluster_utilization.log; exit 1; }
	grep 'utilization' $(CHECK_LOGS)/cluster_utilization.log
	$(if $(filter 900 lp,$(REVISION)),LEVEL=gjk_top BUILD_DIR=$(CHECKS_DIR)/gjk_top CLUSTER_DIR=$(CHECK_CLUSTER_DIR) THREADS=1 \
	  DEF=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(CHECK_LOGS)/top_chains.log 2>&1 || { grep 'check_floorplan:' $(CHECK_LOGS)/top_chains.log; exit 1; })
	$(if $(filter 900 lp,$(REVISION)),grep 'scan chain 1[67]:' $(CHECK_LOGS)/top_chains.log)

check-channels-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/wide_channel.tcl $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def $(CHECKS_DIR)/bad/wide_channel.def
	status=0; BUILD_DIR=$(CHECKS_DIR)/gjk_top CLUSTER_DIR=$(CHECK_CLUSTER_DIR) THREADS=1 \
	  DEF=$(CHECKS_DIR)/bad/wide_channel.def $(OPENROAD_RUN) scripts/check_channels.tcl \
	  > $(CHECK_LOGS)/check_channels.bad.log 2>&1 || status=$$?; \
	  grep 'check_channels: FAIL' $(CHECK_LOGS)/check_channels.bad.log; test $$status -eq 1

# spare groups of each level
# CHECK_TOP_SPARES_USED names the file of the top's spare cells that a metal-only change uses.
SPARE_LEVELS := gjk_cluster gjk_top
CHECK_TOP_SPARES_USED ?=
spare_def = $(if $(filter gjk_top,$(1)),$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def,$(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).def)

check-spares:
	@mkdir -p $(CHECK_LOGS)
	for level in $(SPARE_LEVELS); do \
	  def=$$(if [ $$level = gjk_top ]; then echo $(call spare_def,gjk_top); else echo $(call spare_def,gjk_cluster); fi); \
	  used=$$(if [ $$level = gjk_top ]; then echo $(CHECK_TOP_SPARES_USED); fi); \
	  LEVEL=$$level BUILD_DIR=$(CHECKS_DIR)/$$level CLUSTER_DIR=$(CHECK_CLUSTER_DIR) THREADS=1 DEF=$$def \
	    SPARES_USED=$$used $(OPENROAD_RUN) scripts/check_spares.tcl > $(CHECK_LOGS)/check_spares.$$level.log 2>&1 \
	    || { grep 'check_spares:' $(CHECK_LOGS)/check_spares.$$level.log; exit 1; }; \
	  grep 'check_spares:' $(CHECK_LOGS)/check_spares.$$level.log; \
	done

check-spares-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/move_spare_group.tcl $(call spare_def,gjk_cluster) $(CHECKS_DIR)/bad/move_spare_group.def
	status=0; LEVEL=gjk_cluster BUILD_DIR=$(CHECKS_DIR)/gjk_cluster THREADS=1 DEF=$(CHECKS_DIR)/bad/move_spare_group.def \
	  $(OPENROAD_RUN) scripts/check_spares.tcl > $(CHECK_LOGS)/check_spares.bad.log 2>&1 || status=$$?; \
	  grep 'check_spares: FAIL' $(CHECK_LOGS)/check_spares.bad.log; test $$status -eq 1
	rm -f $(CHECKS_DIR)/bad/move_spare_group.def

# SLVT share of each level
check-vt:
	@mkdir -p $(CHECK_LOGS)
	tclsh scripts/vt_share.tcl $(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).def $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def \
	  | tee $(CHECK_LOGS)/vt_share.log

check-vt-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/slvt_swap.tcl $(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).def $(CHECKS_DIR)/bad/slvt_swap.def
	status=0; tclsh scripts/vt_share.tcl $(CHECKS_DIR)/bad/slvt_swap.def > $(CHECK_LOGS)/vt_share.bad.log 2>&1 \
	  || status=$$?; grep 'vt_share: FAIL' $(CHECK_LOGS)/vt_share.bad.log; test $$status -eq 1
	tclsh tests/cases/rvt_clock_buffer.tcl $(CHECK_CLUSTER_DIR)/$(CHECK_CLUSTER_STAGE).def \
	  $(CHECKS_DIR)/bad/rvt_clock_buffer.def
	status=0; tclsh scripts/vt_share.tcl $(CHECKS_DIR)/bad/rvt_clock_buffer.def \
	  > $(CHECK_LOGS)/vt_share.clock.bad.log 2>&1 || status=$$?; \
	  grep 'vt_share: FAIL .* RVT cells on the clock network' $(CHECK_LOGS)/vt_share.clock.bad.log; test $$status -eq 1
	rm -f $(CHECKS_DIR)/bad/slvt_swap.def $(CHECKS_DIR)/bad/rvt_clock_buffer.def

# scan shift through every chain of both levels
# The simulator runs the stitched netlists in four states, with cell models written from the kit's
# Liberty files at run time and the models of the clock gate and the SRAMs in tb/models. Every flop
# starts unknown, so each one has to be filled by the shift before its chain can pass.
CELL_MODELS := $(CHECKS_DIR)/cells/cell_models.v
SCAN_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
  $(if $(filter lp,$(REVISION)),tests/models/ICGx8DC_ASAP7_75t_L.sv tests/models/ICGx5p33DC_ASAP7_75t_L.sv)

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(@:.v=.log) 2>&1

# Traces the chains of level $(1) in the netlists $(3) into folder $(4), then runs the bench with
# TOP=$(2) and shifts; the log is $(5).
define scan_shift
	@mkdir -p $(4) $(CHECK_LOGS)
	tclsh scripts/scan_chains.tcl $(1) $(4)/scan.plusargs $(3) | tee $(5)
	$(SIM_CHECK_RUN) --top scan_shift_tb --timescale 1ns/1ps -GTOP=$(2) $(CELL_MODELS) $(SCAN_MODELS) $(3) \
	  tests/scan/scan_shift_tb.sv $$(cat $(4)/scan.plusargs) 2>&1 | tee -a $(5)
	grep -q '^scan_shift: PASS' $(5)
endef

check-scan: $(CHECK_NETLISTS) $(CELL_MODELS)
	$(call scan_shift,gjk_cluster,0,$(CHECK_CLUSTER_NETLIST),$(CHECKS_DIR)/gjk_cluster/scan,$(CHECK_LOGS)/scan_gjk_cluster.log)
	$(call scan_shift,gjk_top,1,$(CHECK_TOP_NETLIST) $(CHECK_CLUSTER_NETLIST),$(CHECKS_DIR)/gjk_top/scan,$(CHECK_LOGS)/scan_gjk_top.log)

check-scan-bad: $(CHECK_NETLISTS) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh tests/cases/scan_enable_cut.tcl $(CHECK_CLUSTER_NETLIST) $(CHECKS_DIR)/bad/scan_enable_cut.v
	status=0; $(MAKE) --no-print-directory check-scan-bad-run || status=$$?; \
	  grep 'scan_shift: FAIL' $(CHECK_LOGS)/scan.bad.log; test $$status -ne 0

.PHONY: check-scan-bad-run
check-scan-bad-run:
	$(call scan_shift,gjk_cluster,0,$(CHECKS_DIR)/bad/scan_enable_cut.v,$(CHECKS_DIR)/bad/scan,$(CHECK_LOGS)/scan.bad.log)

# four-state reset check of the RTL top in the simulator
RESET_X_DESIGN ?= gjk_top$(if $(filter lp,$(REVISION)),-lp)
RESET_X_FILES = $(shell tclsh scripts/design_files.tcl $(RESET_X_DESIGN) rtl) $(SCAN_MODELS) tests/reset/gjk_reset_x_tb.sv

check-reset-x:
	@mkdir -p $(CHECK_LOGS)
	$(SIM_CHECK_RUN) --top gjk_reset_x_tb --timescale 1ns/1ps $(RESET_X_FILES) 2>&1 | tee $(CHECK_LOGS)/reset_x.log
	grep -q '^reset_x: PASS' $(CHECK_LOGS)/reset_x.log

check-reset-x-bad:
	@mkdir -p $(CHECKS_DIR)/bad $(CHECK_LOGS)
	tclsh tests/cases/drop_reset.tcl rtl/gjk_result_merge.sv $(CHECKS_DIR)/bad/gjk_result_merge.sv
	status=0; $(SIM_CHECK_RUN) --top gjk_reset_x_tb --timescale 1ns/1ps \
	  $(subst rtl/gjk_result_merge.sv,$(CHECKS_DIR)/bad/gjk_result_merge.sv,$(RESET_X_FILES)) \
	  > $(CHECK_LOGS)/reset_x.bad.log 2>&1 || status=$$?; \
	  grep 'reset_x: FAIL' $(CHECK_LOGS)/reset_x.bad.log; test $$status -ne 0

# clock gates of the low-power revision
# lp-gate-proof proves with the formal tool that every SRAM access of the low-power cluster finds its clock
# gate open (tests/lp/gate_enable.sby), at the product's lane count and with three lanes. lp-gate-proof-bad
# writes copies of the cluster whose gate enables miss the hull write, the lane requests or the simplex
# enable, and passes only when the proof fails on each. The proof's file list names the copies in
# build/lp/checks/gate, so that folder is fixed. The solvers need a short TMPDIR.
LP_CHECKS_DIR := build/lp/checks
LP_GATE_DIR := $(LP_CHECKS_DIR)/gate
LP_GATE_CASES := hull_term lane_term simplex_enable

.PHONY: lp-gate-proof lp-gate-proof-bad lp-lockstep lp-lockstep-bad lp-enable-counts

$(LP_GATE_DIR)/lanes3/gjk_pkg.sv: rtl/gjk_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\13;/' $< > $@
	grep -q 'parameter int LANES = 3;' $@

lp-gate-proof: $(LP_GATE_DIR)/lanes3/gjk_pkg.sv
	@mkdir -p $(LP_CHECKS_DIR)/logs
	for task in prove wide cover; do \
	  TMPDIR=/tmp sby -f -d $(LP_GATE_DIR)/$$task tests/lp/gate_enable.sby $$task > $(LP_CHECKS_DIR)/logs/gate_$$task.log 2>&1 \
	    || { grep -E 'summary|DONE' $(LP_CHECKS_DIR)/logs/gate_$$task.log; exit 1; }; \
	  grep -E 'summary: (engine|successful|  reached)|DONE' $(LP_CHECKS_DIR)/logs/gate_$$task.log; \
	done

lp-gate-proof-bad:
	@mkdir -p $(LP_GATE_DIR)/bad $(LP_CHECKS_DIR)/logs
	for case in $(LP_GATE_CASES); do \
	  tclsh tests/lp/gate_enable_cut.tcl $$case rtl/lp/gjk_cluster.sv $(LP_GATE_DIR)/bad/gjk_cluster.sv; \
	  status=0; TMPDIR=/tmp sby -f -d $(LP_GATE_DIR)/bad/$$case tests/lp/gate_enable.sby bad \
	    > $(LP_CHECKS_DIR)/logs/gate.$$case.bad.log 2>&1 || status=$$?; \
	  grep 'summary:   failed assertion' $(LP_CHECKS_DIR)/logs/gate.$$case.bad.log; test $$status -eq 2; \
	done
	rm -f $(LP_GATE_DIR)/bad/gjk_cluster.sv

# figures of the low-power record
# The share of flops behind a clock gate in each level's synthesized and final netlists, and the
# clock arrival, worst input hold and hold buffers at each SRAM of the final cluster at SS and FF,
# base against low-power, in build/lp/checks/lp_figures.txt.
LP_FIGURE_NETLISTS := $(foreach dir,build/gjk_cluster build/lp/gjk_cluster build/gjk_top build/lp/gjk_top,\
  $(dir)/synth/synth.v $(dir)/5_final.v)

.PHONY: lp-figures
lp-figures:
	@mkdir -p $(LP_CHECKS_DIR)/logs
	python3 scripts/gated_share.py $(LP_FIGURE_NETLISTS) | tee $(LP_CHECKS_DIR)/lp_figures.txt
	for revision in base lp; do \
	  dir=$$(if [ $$revision = lp ]; then echo build/lp/gjk_cluster; else echo build/gjk_cluster; fi); \
	  for corner in SS FF; do \
	    LEVEL=gjk_cluster BUILD_DIR=$$dir CORNERS=$$corner REVISION=$$revision $(PNR_RUN) scripts/macro_clock.tcl \
	      > $(LP_CHECKS_DIR)/logs/macro_clock.$$revision.$$corner.log 2>&1; \
	    grep '^macro_clock:' $(LP_CHECKS_DIR)/logs/macro_clock.$$revision.$$corner.log | sed "s/^/$$revision /" \
	      | tee -a $(LP_CHECKS_DIR)/lp_figures.txt; \
	    test $$(grep -c '^macro_clock:' $(LP_CHECKS_DIR)/logs/macro_clock.$$revision.$$corner.log) -eq 5; \
	  done; \
	done

# hold cells that each stage added, by master, at both levels of a revision
# From the stage DEFs of the build folders, in build/REVISION/checks/hold_cells.txt (build/checks for
# the base). A report for the record, not a check.
HOLD_STAGES := 3_cts:tree 4_route:route 4_eco:eco 4_leakage:leakage 5_final:final
HOLD_LEFS := $(addprefix --lef $(PLATFORM_LEF)/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)
HOLD_REPORT := $(REVISION_DIR)/checks/hold_cells.txt

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(dir $(HOLD_REPORT))
	rm -f $(HOLD_REPORT)
	for level in gjk_cluster gjk_top; do \
	  dir=$(REVISION_DIR)/$$level; stages=""; \
	  for entry in $(HOLD_STAGES); do \
	    def=$$dir/$${entry%%:*}.def; if [ -f $$def ]; then stages="$$stages $${entry##*:}=$$def"; fi; \
	  done; \
	  test -n "$$stages"; \
	  python3 scripts/hold_cells.py $(HOLD_LEFS) $$stages | sed "s/^/$(REVISION) $$level /" | tee -a $(HOLD_REPORT); \
	done

# hold cells and sign-off figures of the grade and the low-power revision against an earlier build
# BEFORE_BUILD names the build folder of the earlier release (its layouts, own-check logs and
# sign-off reports); the figures of this build folder go beside them, in runs/summary/area.txt.
BEFORE_BUILD ?=
AREA_SUMMARY := $(SUMMARY_DIR)/area.txt

.PHONY: area-summary
area-summary:
	test -d "$(BEFORE_BUILD)"
	{ echo "# Generated by make area-summary (scripts/hold_cells.py, scripts/compare_runs.py): before is"; \
	  echo "# the earlier release's build, after this build."; \
	  for revision in 900 lp; do \
	    for level in gjk_cluster gjk_top; do \
	      for side in before after; do \
	        root=$$(if [ $$side = before ]; then echo $(BEFORE_BUILD); else echo build; fi); \
	        dir=$$root/$$revision/$$level; stages=""; \
	        for entry in $(HOLD_STAGES); do \
	          def=$$dir/$${entry%%:*}.def; if [ -f $$def ]; then stages="$$stages $${entry##*:}=$$def"; fi; \
	        done; \
	        test -n "$$stages"; \
	        python3 scripts/hold_cells.py $(HOLD_LEFS) $$stages | grep -v ' final \| leakage ' \
	          | sed "s/^/$$revision $$level $$side /"; \
	      done; \
	      echo; \
	      python3 scripts/compare_runs.py \
	        "before=$(BEFORE_BUILD)/signoff/$$level-$$revision/report.json,$(BEFORE_BUILD)/$$revision/checks/logs" \
	        "after=build/signoff/$$level-$$revision/report.json,build/$$revision/checks/logs" \
	        | sed "s/^/$$revision $$level /"; \
	      echo; \
	    done; \
	  done; } > $(AREA_SUMMARY).new
	mv $(AREA_SUMMARY).new $(AREA_SUMMARY)
	cat $(AREA_SUMMARY)

# tree-stage trial of the base cluster with the hold cells and scan order of the grade and the
# low-power revision
# The base placement is copied to build/trials/base-tree and taken through the tree stage with
# AREA_RECOVERY=1. It is no release layout: its hold cells, beside those of the base's own tree
# stage, estimate what the base would gain in its next all-layer spin.
BASE_TRIAL_DIR := build/trials/base-tree

.PHONY: base-tree-trial
base-tree-trial:
	$(MAKE) REVISION=base LEVEL=gjk_cluster cts
	mkdir -p $(BASE_TRIAL_DIR)/logs
	cp build/gjk_cluster/2_place.odb build/gjk_cluster/scan_order.txt $(BASE_TRIAL_DIR)/
	LEVEL=gjk_cluster BUILD_DIR=$(BASE_TRIAL_DIR) THREADS=$(THREADS) MODE_SDC=constraints/gjk_cluster.func.sdc \
	  REVISION=base AREA_RECOVERY=1 $(PNR_RUN) flow/gjk_cluster/cts.tcl 2>&1 | tee $(BASE_TRIAL_DIR)/logs/3_cts.log
	{ python3 scripts/hold_cells.py $(HOLD_LEFS) tree=build/gjk_cluster/3_cts.def | sed 's/^/base /'; \
	  python3 scripts/hold_cells.py $(HOLD_LEFS) tree=$(BASE_TRIAL_DIR)/3_cts.def | sed 's/^/trial /'; \
	  grep -h 'cts: scan chains' $(BASE_TRIAL_DIR)/logs/3_cts.log; \
	  grep 'worst slack' build/gjk_cluster/reports/3_cts_slack.rpt | sed 's/^/base /'; \
	  grep 'worst slack' $(BASE_TRIAL_DIR)/reports/3_cts_slack.rpt | sed 's/^/trial /'; } | tee $(BASE_TRIAL_DIR)/summary.txt
	$(MAKE) scan-hold-links SCAN_LINKS_RUNS="base:gjk_cluster:build/gjk_cluster:base \
	  trial:gjk_cluster:$(BASE_TRIAL_DIR):base"

# scan links and hold at the clock tree stage
# For each entry of SCAN_LINKS_RUNS (label:level:build folder:revision), the scan links by the clock
# tree stages that their two flops share, with the scan inputs that miss hold at FF once the tree
# stage's hold buffers are taken out again and the mean clock reconvergence credit
# (scripts/scan_hold_links.tcl), in build/checks/scan_hold_links.txt. A top reads the cluster views
# beside its folder. A report for the record, not a check.
SCAN_LINKS_RUNS ?= base:gjk_cluster:build/gjk_cluster:base base:gjk_top:build/gjk_top:base \
  900:gjk_cluster:build/900/gjk_cluster:900 900:gjk_top:build/900/gjk_top:900 \
  lp:gjk_cluster:build/lp/gjk_cluster:lp lp:gjk_top:build/lp/gjk_top:lp
SCAN_LINKS_DIR := build/checks/scan_links

.PHONY: scan-hold-links
scan-hold-links:
	@mkdir -p $(SCAN_LINKS_DIR)
	rm -f $(SCAN_LINKS_DIR)/scan_hold_links.txt
	for entry in $(SCAN_LINKS_RUNS); do \
	  IFS=: read -r label level dir revision <<< "$$entry"; \
	  log=$(SCAN_LINKS_DIR)/$$label.$$level.log; \
	  LEVEL=$$level BUILD_DIR=$$dir CLUSTER_DIR=$$(dirname $$dir)/gjk_cluster CORNERS=FF THREADS=$(THREADS) \
	    REVISION=$$revision LINKS_OUT=$(SCAN_LINKS_DIR)/$$label.$$level.links.txt $(PNR_RUN) scripts/scan_hold_links.tcl \
	    > $$log 2>&1; \
	  grep '^scan_links: all' $$log > /dev/null; \
	  grep '^scan_links:' $$log | sed "s/^/$$label $$level /" | tee -a $(SCAN_LINKS_DIR)/scan_hold_links.txt; \
	done

# lockstep of the low-power revision against the base
# The equivalence tool cannot compare the two revisions' RTL (Tools, section Equivalence), so each cluster
# of the low-power top runs beside a renamed copy of the base cluster on the bench's stimulus, for every
# bench test, and every output port and SRAM access must agree in every cycle after reset
# (tests/lp/lockstep.sv). This is a simulation, not a proof. lp-lockstep-bad must see it fail on a
# cluster whose bank gates miss the hull write and on a Johnson unit whose edge_ab gate misses the edge
# move.
LP_SIM_FILES = $(shell tclsh scripts/design_files.tcl gjk_top-lp sim)
LP_BASE_COPY := $(LP_CHECKS_DIR)/lockstep/rtl
LP_LOCKSTEP_TESTS := directed random:1 random:2 ready:3 reload:4 reset_core:5 reset_ring:6 reset_both:7 ring:8 \
  crossing:9 workload:10 clusters:11
LP_LOCKSTEP_BAD := hull_term:gjk_cluster edge_move:gjk_johnson

# Turns test:seed in $$test into the bench's plusargs.
lp_plusargs = +test=$${test%%:*} $$(case $$test in *:*) echo +seed=$${test\#*:};; esac)

lp-lockstep:
	@mkdir -p $(LP_CHECKS_DIR)/logs
	tclsh tests/lp/base_copy.tcl $(LP_BASE_COPY)
	for test in $(LP_LOCKSTEP_TESTS); do \
	  log=$(LP_CHECKS_DIR)/logs/lockstep.$${test%%:*}$$(case $$test in *:*) echo .$${test#*:};; esac).log; \
	  $(SIM_CHECK_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(LP_SIM_FILES) $(LP_BASE_COPY)/*.sv tests/lp/lockstep.sv \
	    $(lp_plusargs) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|lockstep: FAIL' $$log \
	    && [ $$(grep -c '^lockstep: PASS' $$log) -eq 8 ]; then \
	    echo "lockstep: $$test: $$(grep -c '^lockstep: PASS' $$log) clusters equal to the base"; \
	  else grep -m 5 'FAIL' $$log; echo "lockstep: FAIL $$test, see $$log"; exit 1; fi; \
	done

lp-lockstep-bad:
	@mkdir -p $(LP_CHECKS_DIR)/bad $(LP_CHECKS_DIR)/logs
	tclsh tests/lp/base_copy.tcl $(LP_BASE_COPY)
	for bad in $(LP_LOCKSTEP_BAD); do \
	  case=$${bad%%:*}; module=$${bad#*:}; log=$(LP_CHECKS_DIR)/logs/lockstep.$$case.bad.log; \
	  tclsh tests/lp/gate_enable_cut.tcl $$case rtl/lp/$$module.sv $(LP_CHECKS_DIR)/bad/$$module.sv; \
	  $(SIM_CHECK_RUN) --top $(SIM_TOP) --timescale 1ns/1ps \
	    $$(echo $(LP_SIM_FILES) | sed "s|rtl/lp/$$module.sv|$(LP_CHECKS_DIR)/bad/$$module.sv|") \
	    $(LP_BASE_COPY)/*.sv tests/lp/lockstep.sv +test=workload +seed=10 > $$log 2>&1 || true; \
	  grep -m 1 'lockstep: FAIL at' $$log; \
	  rm -f $(LP_CHECKS_DIR)/bad/$$module.sv; \
	done

# SRAM clock edges and enabled cycles on the workload test, for the power record
# The first run finds the bench's steady window, and then each revision runs again with
# tests/lp/enable_counts.sv bound in and the window given. The table is in build/lp/checks/enable_counts.txt.
LP_COUNT_TEST := +test=workload +seed=10

lp-enable-counts:
	@mkdir -p $(LP_CHECKS_DIR)/logs
	$(SIM_CHECK_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(LP_SIM_FILES) tests/lp/enable_counts.sv $(LP_COUNT_TEST) \
	  > $(LP_CHECKS_DIR)/logs/enable_counts.first.log 2>&1
	window="+steady_start_ns=$$(sed -n 's/^FIGURE steady_start_ns //p' $(LP_CHECKS_DIR)/logs/enable_counts.first.log)"; \
	  window="$$window +steady_end_ns=$$(sed -n 's/^FIGURE steady_end_ns //p' $(LP_CHECKS_DIR)/logs/enable_counts.first.log)"; \
	  $(SIM_CHECK_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(SIM_FILES) tests/lp/enable_counts.sv $(LP_COUNT_TEST) \
	    $$window > $(LP_CHECKS_DIR)/logs/enable_counts.base.log 2>&1; \
	  $(SIM_CHECK_RUN) --top $(SIM_TOP) --timescale 1ns/1ps $(LP_SIM_FILES) tests/lp/enable_counts.sv $(LP_COUNT_TEST) \
	    $$window > $(LP_CHECKS_DIR)/logs/enable_counts.lp.log 2>&1
	tclsh tests/lp/enable_table.tcl $(LP_CHECKS_DIR)/logs/enable_counts.base.log $(LP_CHECKS_DIR)/logs/enable_counts.lp.log \
	  | tee $(LP_CHECKS_DIR)/enable_counts.txt

# metal-only revision of the top
