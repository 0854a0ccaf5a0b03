# Unit testbenches, and the surviving mutants of the sign-off runs that they settle

UNIT_DIR := build/unit
MUTANT_DIR := build/mutants
UNIT_RTL = $(shell tclsh scripts/design_files.tcl gjk_top rtl)
UNIT_SOURCES = $(UNIT_RTL) $(sort $(wildcard tb/models/*.sv)) model/gjk_model_pkg.sv
UNIT_LANES := 1 2 3

# Runs testbench $(1) on the sources $(2), logged to $(3). It passes only when its last line is BENCH PASS and it
# reports no failure.
define unit_bench
	@mkdir -p $(dir $(3))
	$(SIM_CHECK_RUN) --top $(1) --timescale 1ns/1ps $(2) tb/unit/$(1).sv 2>&1 | tee $(3)
	test "$$(grep -v '^[[:space:]]*$$' $(3) | tail -n 1)" = "BENCH PASS"
	! grep -q 'BENCH FAIL' $(3)
endef

UNIT_SCHED_TARGETS := $(addprefix unit-thread-sched-lanes,$(UNIT_LANES))

.PHONY: unit unit-johnson unit-lane unit-ring unit-thread-sched $(UNIT_SCHED_TARGETS) unit-mutants

unit: unit-johnson unit-lane unit-ring unit-thread-sched

unit-johnson:
	$(call unit_bench,gjk_johnson_tb,$(UNIT_SOURCES),$(UNIT_DIR)/gjk_johnson_tb.log)

unit-lane:
	$(call unit_bench,gjk_lane_tb,$(UNIT_SOURCES),$(UNIT_DIR)/gjk_lane_tb.log)

unit-ring:
	$(call unit_bench,gjk_ring_tb,$(UNIT_SOURCES),$(UNIT_DIR)/gjk_ring_tb.log)

# The scheduler is built with a copy of the package for each number of lanes, as for trial sizes.
unit-thread-sched: $(UNIT_SCHED_TARGETS)

$(UNIT_DIR)/lanes%/gjk_pkg.sv: rtl/gjk_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'parameter int LANES = $*;' $@

$(UNIT_SCHED_TARGETS): unit-thread-sched-lanes%: $(UNIT_DIR)/lanes%/gjk_pkg.sv
	$(call unit_bench,gjk_thread_sched_tb,$(subst rtl/gjk_pkg.sv,$<,$(UNIT_SOURCES)),$(UNIT_DIR)/gjk_thread_sched_tb.lanes$*.log)

# mutants
# Each patch in tests/mutants changes one operator bit or case match, as the sign-off command's mutants do,
# in a copy of rtl/ under build/mutants/NAME. The testbench and lane count that catch it are listed here, and
# the target passes only when that run fails with BENCH FAIL.
#   sched_done_a           done_a of thread 4 set at query intake: seen only when hull B returns before A,
#                          which takes two lanes
#   sched_johnson_pointer  bit 0 of the Johnson round-robin pointer inverted in every cycle out of reset
#   johnson_head_y         bit 9 of the simplex head flips in each cycle that the register holds; the Johnson
#                          unit reads the head as its reference point through the step, so its bench sees it
#   johnson_sign_ac        sign_ac takes every dot product, so the directed tetrahedron returns the vertex A
#   johnson_sign_far_c     sign_far_c takes every other dot product, so the directed triangle returns the segment A, C
MUTANTS_CAUGHT := sched_done_a sched_johnson_pointer johnson_head_y johnson_sign_ac johnson_sign_far_c
MUTANT_BENCH_sched_done_a := gjk_thread_sched_tb
MUTANT_LANES_sched_done_a := 2
MUTANT_BENCH_sched_johnson_pointer := gjk_thread_sched_tb
MUTANT_LANES_sched_johnson_pointer := 1
MUTANT_BENCH_johnson_head_y := gjk_johnson_tb
MUTANT_LANES_johnson_head_y := 1
MUTANT_BENCH_johnson_sign_ac := gjk_johnson_tb
MUTANT_LANES_johnson_sign_ac := 1
MUTANT_BENCH_johnson_sign_far_c := gjk_johnson_tb
MUTANT_LANES_johnson_sign_far_c := 1

MUTANT_TARGETS := $(addprefix unit-mutant-,$(MUTANTS_CAUGHT))

.PHONY: $(MUTANT_TARGETS)

unit-mutants: $(MUTANT_TARGETS)

.PRECIOUS: $(UNIT_DIR)/lanes%/gjk_pkg.sv $(MUTANT_DIR)/%/rtl

$(MUTANT_DIR)/%/rtl: tests/mutants/%.patch $(wildcard rtl/*.sv)
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*
	cp -r rtl $(MUTANT_DIR)/$*/
	patch -s -p1 -d $(MUTANT_DIR)/$* < $<
	touch $@

$(MUTANT_TARGETS): unit-mutant-%: $(MUTANT_DIR)/%/rtl $(UNIT_DIR)/lanes1/gjk_pkg.sv $(UNIT_DIR)/lanes2/gjk_pkg.sv $(UNIT_DIR)/lanes3/gjk_pkg.sv
	status=0; $(SIM_CHECK_RUN) --top $(MUTANT_BENCH_$*) --timescale 1ns/1ps \
	  $(patsubst rtl/%,$</%,$(subst rtl/gjk_pkg.sv,$(UNIT_DIR)/lanes$(MUTANT_LANES_$*)/gjk_pkg.sv,$(UNIT_SOURCES))) \
	  tb/unit/$(MUTANT_BENCH_$*).sv > $(MUTANT_DIR)/$*.log 2>&1 || status=$$?; \
	  grep -m 3 '^ERROR' $(MUTANT_DIR)/$*.log || true; \
	  if grep -q 'BENCH FAIL' $(MUTANT_DIR)/$*.log; then echo "unit-mutants: $* caught (exit $$status)"; \
	  else echo "unit-mutants: $* NOT caught, see $(MUTANT_DIR)/$*.log"; exit 1; fi

# own flat-case bench
# The top testbench is the specification's, so directed cases of the flat test that answer a survivor of
# sign-off's draw (the load of beyond_near in one cluster's Johnson unit stuck off, which holds the register at
# its power-up value) live in tests/bench/flat_cases.patch, applied to a copy under build/bench. The case
# flat_pairs must pass on the RTL, and fail with cluster 1's beyond_near held at 0 and at 1.
FLAT_BENCH_DIR := build/bench/flat_cases
FLAT_FORCES := 0 1

.PHONY: bench-flat-cases bench-flat-cases-pass $(addprefix bench-flat-cases-force,$(FLAT_FORCES))

bench-flat-cases: bench-flat-cases-pass $(addprefix bench-flat-cases-force,$(FLAT_FORCES))

$(FLAT_BENCH_DIR)/tb/gjk_tb.sv: tb/gjk_tb.sv tests/bench/flat_cases.patch
	rm -rf $(FLAT_BENCH_DIR)
	mkdir -p $(FLAT_BENCH_DIR)/tb
	cp tb/gjk_tb.sv $(FLAT_BENCH_DIR)/tb/
	patch -s -p1 -d $(FLAT_BENCH_DIR) < tests/bench/flat_cases.patch

bench-flat-cases-pass: $(FLAT_BENCH_DIR)/tb/gjk_tb.sv
	$(SIM_CHECK_RUN) --top gjk_tb --timescale 1ns/1ps $(filter-out tb/gjk_tb.sv,$(SIM_FILES)) $< \
	  +test=flat_pairs > $(FLAT_BENCH_DIR)/pass.log 2>&1 || true
	grep '^case ' $(FLAT_BENCH_DIR)/pass.log
	test "$$(grep -v '^[[:space:]]*$$' $(FLAT_BENCH_DIR)/pass.log | grep -v '^- ' | tail -n 1)" = "BENCH PASS"
	! grep -q 'BENCH FAIL' $(FLAT_BENCH_DIR)/pass.log
	@echo "bench-flat-cases: flat_pairs passes"

$(addprefix bench-flat-cases-force,$(FLAT_FORCES)): bench-flat-cases-force%: $(FLAT_BENCH_DIR)/tb/gjk_tb.sv
	$(SIM_CHECK_RUN) --top gjk_tb --timescale 1ns/1ps $(filter-out tb/gjk_tb.sv,$(SIM_FILES)) $< \
	  +test=flat_pairs +force_beyond_near=$* > $(FLAT_BENCH_DIR)/force$*.log 2>&1 || true
	grep -q "forcing cluster 1's beyond_near to $*" $(FLAT_BENCH_DIR)/force$*.log
	if grep -m 2 'BENCH FAIL' $(FLAT_BENCH_DIR)/force$*.log; then echo "bench-flat-cases: beyond_near held at $* caught"; \
	  else echo "bench-flat-cases: beyond_near held at $* NOT caught"; exit 1; fi

# search for flat-case pairs
# Writes the two changed copies of the model (tests/bench/flat_copies.py) and runs tests/bench/flat_search.sv. The
# log lists every pair whose result differs.
FLAT_SEARCH_DIR := build/bench/flat_search
FLAT_SEARCH_TRIALS ?= 3000

.PHONY: flat-search

flat-search:
	rm -rf $(FLAT_SEARCH_DIR)
	mkdir -p $(FLAT_SEARCH_DIR)
	python3 tests/bench/flat_copies.py model/gjk_model_pkg.sv $(FLAT_SEARCH_DIR)
	$(SIM_CHECK_RUN) --top flat_search model/gjk_model_pkg.sv $(FLAT_SEARCH_DIR)/gjk_flat_never_pkg.sv \
	  $(FLAT_SEARCH_DIR)/gjk_flat_low_pkg.sv tb/gjk_tb_model_pkg.sv tests/bench/flat_search.sv \
	  +trials=$(FLAT_SEARCH_TRIALS) > $(FLAT_SEARCH_DIR)/search.log 2>&1
	grep '^flat_search:' $(FLAT_SEARCH_DIR)/search.log
	test "$$(grep -c '^flat_search:' $(FLAT_SEARCH_DIR)/search.log)" = 2
