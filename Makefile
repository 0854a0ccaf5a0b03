# Tetbury-GJK build: synthesis, layout stages, checks and simulation (tool commands in tools/tools.mk)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= gjk_cluster
MODE ?= func
THREADS ?= 4
TEST ?=
SIM_ARGS ?=
BUILD_DIR ?= build/$(LEVEL)
MODE_SDC := constraints/$(LEVEL).$(MODE).sdc

# trial sizes: LANES=N reads a copy of the package with that many lanes, in a build folder of its own
ifneq ($(LANES),)
BUILD_DIR := build/$(LEVEL)-lanes$(LANES)
GJK_PKG := $(BUILD_DIR)/gjk_pkg.sv
endif

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
CLUSTER_DIR ?= build/gjk_cluster
ifeq ($(LEVEL),gjk_cluster)
override CLUSTER_DIR := $(BUILD_DIR)
endif
STAGE_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) MODE_SDC=$(MODE_SDC) CLUSTER_DIR=$(CLUSTER_DIR)

# stage inputs
# A stage is redone when the checksum of its inputs changes, not when a file is merely touched.
CONSTRAINTS := $(wildcard constraints/*.sdc)
DESIGN_FILE := $(wildcard designs/$(LEVEL).json)
RTL := $(shell tclsh scripts/design_files.tcl $(LEVEL) rtl)
FLOW_COMMON := flow/outlines.tcl $(wildcard flow/common/*.tcl) flow/$(LEVEL)/setup.tcl
CLUSTER_VIEW_FILES := $(addprefix $(CLUSTER_DIR)/views/,gjk_cluster.lef gjk_cluster_SS.lib gjk_cluster_TT.lib \
  gjk_cluster_FF.lib)
CLUSTER_VIEWS := $(if $(filter gjk_top,$(LEVEL)),$(CLUSTER_VIEW_FILES))

SYNTH_INPUTS := tools/synth.tcl scripts/design_files.tcl $(DESIGN_FILE) $(RTL) $(CONSTRAINTS) $(GJK_PKG)
FLOORPLAN_INPUTS := flow/$(LEVEL)/floorplan.tcl $(wildcard flow/$(LEVEL)/pdn.tcl) $(FLOW_COMMON) \
  $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/synth/synth.v
PLACE_INPUTS := flow/$(LEVEL)/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/1_floorplan.odb
CTS_INPUTS := flow/$(LEVEL)/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/2_place.odb
ROUTE_INPUTS := flow/$(LEVEL)/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(CLUSTER_VIEWS) $(BUILD_DIR)/3_cts.odb
ECO_INPUTS := flow/$(LEVEL)/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD_DIR)/4_route.odb
# A level with an ECO script finishes from the ECO's database, any other from the routed one.
ROUTED := $(if $(wildcard flow/$(LEVEL)/eco.tcl),4_eco,4_route)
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

.PHONY: synth floorplan place cts route eco final views cluster-views ci ci-cluster equiv sim lint picture power-sources clean FORCE

# synthesis
synth: $(BUILD_DIR)/synth/synth.v

$(STAMPS)/synth.sig: $(GJK_PKG) FORCE
	$(call signature,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(LEVEL) $(GJK_PKG))

$(BUILD_DIR)/gjk_pkg.sv: rtl/gjk_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(LANES);/' $< > $@
	grep -q 'parameter int LANES = $(LANES);' $@

$(BUILD_DIR)/synth/synth.v: $(STAMPS)/synth.sig
	@mkdir -p $(LOGS) $(@D)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) GJK_PKG=$(GJK_PKG) $(SYNTH_RUN) $(LEVEL) 2>&1 | tee $(LOGS)/synth.log
	cat $(BUILD_DIR)/synth/cell_counts.rpt

# layout stages
floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
route: $(BUILD_DIR)/4_route.odb
eco: $(BUILD_DIR)/4_eco.odb
final: $(BUILD_DIR)/5_final.odb

$(STAMPS)/floorplan.sig: $(BUILD_DIR)/synth/synth.v FORCE
	$(call signature,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(MODE_SDC))

$(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/1_floorplan.def &: $(STAMPS)/floorplan.sig
	$(call stage,floorplan,1_floorplan)

$(STAMPS)/place.sig: $(BUILD_DIR)/1_floorplan.odb FORCE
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
	THREADS=$(THREADS) $(EQUIV_RUN) $(LEVEL) $< $(BUILD_DIR)/equiv $(BUILD_DIR)/synth/stages 2>&1 \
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

ci:
	signoff run signoff/gjk_cluster.toml --only lock,design,bench
	signoff run signoff/gjk_top.toml --only lock,design,bench,mutants
	$(MAKE) ci-cluster
	$(MAKE) LEVEL=gjk_top synth
	signoff run signoff/gjk_top.toml --early build/gjk_top/synth/synth.v

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# feed points of the top's supply for the IR check, from the top's grid
power-sources:
	POWER_DEF=build/gjk_top/2_place.def POWER_TOML=signoff/gjk_top.sources.toml \
	  POWER_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(CLUSTER_DIR)/views/gjk_cluster.lef" \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# small layout picture of the placed top for the README
picture:
	@mkdir -p doc/images
	PICTURE_DEF=build/gjk_top/2_place.def PICTURE_PNG=doc/images/gjk_top_placed.png PICTURE_WIDTH=480 \
	  PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(CLUSTER_DIR)/views/gjk_cluster.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl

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
