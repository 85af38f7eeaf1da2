# Duffeyra-DMC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

DMC_HOME := $(abspath .)
DMC_BUILD := $(DMC_HOME)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

# Tools and run-time views
include tools/tools.mk
include mk/views.mk
include mk/worst_paths.mk

.PHONY: help
help:
	@echo "make ci           the checks that run on every landing"
	@echo "make bench        lock, design, bench, coverage and mutants through sign-off"
	@echo "make check-codes  SEC-DED and CRC-8 checks, with their bad inputs"
	@echo "make synth        synthesis"
	@echo "make place        flow through global placement, with scan stitched"
	@echo "make early        sign-off's early run on the placed layout"
	@echo "make check-floorplan"
	@echo "make eqcheck-placed  placed netlist equal to the RTL"
	@echo "make route        flow through detailed routing, fill and GDS"
	@echo "make handoff      hand-off GDS, LEF, Liberty, netlist, SPEF and SDC, with the view check"
	@echo "make bad-inputs   own checks on bad inputs, each of which must fail"
	@echo "make gate-idle    clock gates closed in the idle window on 1.0 and 2.1, failing on each surviving gate mutant"
	@echo "make fix-tests    benches of the mends of 1.3 and 2.1, each failing on the release that it mends"
	@echo "make fix-crossings  sign-off's crossings of 1.3 and 2.1, and of 1.2 and 2.0 by the same entries, which must fail"
	@echo "make r13-signoff  release 1.3: sign-off and the own checks" 
	@echo "make signoff      rebuild of releases 1.0 to 1.2, whole sign-off of 1.3 and 2.1 and the own checks on their layouts"
	@echo "make signoff-earlier  whole sign-off of releases 1.0, 1.1 and 1.2 and their own checks"
	@echo "make eco-route    release 1.1: the change on the routed layout of 1.0"
	@echo "make eco-bench    release 1.1: lock, design, bench, coverage and mutants of the patched copy"
	@echo "make eco-handoff  release 1.1: hand-off views"
	@echo "make eco2-route   release 1.2: the metal-only change on the routed layout of 1.1"
	@echo "make eco2-bench   release 1.2: lock, design, bench, coverage and mutants of the copy with both patches"
	@echo "make eco2-handoff release 1.2: hand-off views"
	@echo "make read-return  worst read return of 1.3 and 2.1 with the lanes at 0.98, 1.00 and 1.02 of the period"
	@echo "make inventory    cells of the routed layout by stage, region and limit served"
	@echo "make worst-paths  worst path of each class in both modes, from sign-off's parasitics"
	@echo "make floorplan-picture  doc/floorplan.png from the routed layout"
	@echo "make model        ordering models (not in CI)"

# Ordering models
.PHONY: model
model:
	command -v rumur > /dev/null || DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur
	$(MAKE) -C model model

# Code checks
.PHONY: check-codes
check-codes:
	mkdir -p $(DMC_BUILD)
	@echo "check-codes: SEC-DED code of the package"
	$(PYTHON) tests/check_ecc_code.py
	@echo "check-codes: a package with a rank fault must fail"
	! $(PYTHON) tests/check_ecc_code.py --package tests/cases/ecc_bad_rank_pkg.sv > $(DMC_BUILD)/ecc_bad_rank.log 2>&1
	grep -q "FAIL host word half 0 has address rank 26" $(DMC_BUILD)/ecc_bad_rank.log
	@echo "check-codes: a package with a beat-order fault must fail"
	! $(PYTHON) tests/check_ecc_code.py --package tests/cases/ecc_bad_order_pkg.sv > $(DMC_BUILD)/ecc_bad_order.log 2>&1
	grep -q "gives zero syndrome in all four beats" $(DMC_BUILD)/ecc_bad_order.log
	@echo "check-codes: CRC-8 and the RTL against the reference"
	$(PYTHON) tests/check_crc8.py
	@echo "check-codes: a wrong CRC vector must fail"
	! $(PYTHON) tests/check_crc8.py --vectors tests/cases/crc8_bad_vectors.txt > $(DMC_BUILD)/crc_bad.log 2>&1
	grep -q "FAIL vector 17" $(DMC_BUILD)/crc_bad.log

# Function through sign-off
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/dmc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(DMC_BUILD)/signoff/bench

# Layout flow
FLOW_WORK ?= $(DMC_BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/dmc/base
FLOW_LYT = $(DMC_BUILD)/flow_tech/sky130hd.lyt
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) KLAYOUT_TECH_FILE=$(FLOW_LYT) \
  DESIGN_CONFIG=$(DMC_HOME)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(DMC_HOME)/$(SYNTH_NETLIST) SRAM_LEF=$(DMC_HOME)/$(SRAM_LEF) SRAM_LIB=$(DMC_HOME)/$(SRAM_LIB) \
  NUM_CORES=$(THREADS)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: place route
place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/3_place.odb: $(SYNTH_NETLIST) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_LYT) $(wildcard flow/*.tcl) flow/config.mk constraints/dmc.sdc
	@echo "place: flow through placement in $(FLOW_WORK)"
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) place > $(FLOW_WORK)/place.log 2>&1 || { tail -30 $(FLOW_WORK)/place.log; exit 1; }

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/3_place.odb

route: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

$(FLOW_LYT): flow/fill_layers.sh
	bash flow/fill_layers.sh $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_LYT)
	@echo "route: flow through routing, fill and GDS in $(FLOW_WORK)"
	$(FLOW_MAKE) $(FLOW_KEEP) finish > $(FLOW_WORK)/route.log 2>&1 || { tail -30 $(FLOW_WORK)/route.log; exit 1; }

# Pin shapes on the datatype that the DRC deck reads
PYTHON_EXE ?= /opt/eda/bin/python
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_RESULTS)/6_1_merged.gds $@

# Placed design against the floorplan and scan targets
CHECK_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(DMC_HOME)/$(SRAM_LEF)

.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.def
	FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
	FLOW_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Early sign-off of the placed layout
.PHONY: early
early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/dmc.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def --out $(DMC_BUILD)/signoff/early

# Equivalence of the placed netlist with the RTL
.PHONY: eqcheck-placed
eqcheck-placed: $(FLOW_RESULTS)/3_place.def
	$(MAKE) eqcheck NETLIST=$(FLOW_RESULTS)/3_place.v EQ_DIR=$(DMC_BUILD)/eq/placed

.PHONY: ci ci-jobs bench-ci
ci: check-codes g400-patch-check-bad-input ci-jobs
	@echo "ci: done"

# Two jobs side by side, after the copies of 1.3 and 2.1 are made: the benches
# of 2.1 and 1.3 on seven threads, and beside them the bench of 1.0 on four,
# then the flows of 1.0, 1.3 and 2.1 through placement on eight, the unit
# benches, the tests of the mends and the gate check. Coverage and mutants of
# 1.0, whose RTL and bench are frozen, and the benches of 1.1 and 1.2 are left
# to make signoff.
CI_DIR = $(DMC_BUILD)/ci
CI_FLOW = synth place check-floorplan early eqcheck-placed g400-place g400-check-placed g400-early g400-eqcheck-placed \
  r13-place r13-check-placed r13-early r13-eqcheck-placed

bench-ci:
	$(SIGNOFF) run signoff/dmc.toml -j $(THREADS) --only lock,design,bench --out $(DMC_BUILD)/signoff/bench_ci

ci-jobs: $$(G400_DESIGN) $$(R13_DESIGN)
	@mkdir -p $(CI_DIR)
	@echo "ci-jobs: g400-bench-ci and r13-bench-ci beside bench-ci, the flows and the unit benches, logs in $(CI_DIR)"
	@failed=0; \
	  { $(MAKE) g400-bench-ci THREADS=7 && $(MAKE) r13-bench-ci THREADS=7; } > $(CI_DIR)/grades-bench-ci.log 2>&1 & grades=$$!; \
	  { $(MAKE) bench-ci THREADS=4 && $(MAKE) $(CI_FLOW) THREADS=8 && $(MAKE) eco-unit eco2-unit r13-unit g400-unit \
	    && $(MAKE) fix-tests fix-crossings && $(MAKE) gate-idle THREADS=4; } > $(CI_DIR)/flows.log 2>&1 & flows=$$!; \
	  wait $$grades || { echo "ci-jobs: g400-bench-ci or r13-bench-ci failed"; failed=1; }; \
	  wait $$flows || { echo "ci-jobs: bench-ci, the flows, the unit benches or the tests of the mends failed"; failed=1; }; \
	  for log in grades-bench-ci flows; do echo "== $$log"; cat $(CI_DIR)/$$log.log; done; \
	  exit $$failed

# Hand-off views of the routed layout
# The GDS and the netlist are the flow's, and each corner's parasitics are
# those that its timing model was written from.
HANDOFF_FILES = $(VIEWS_DIR)/dmc.gds $(VIEWS_DIR)/dmc.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dmc_$(corner).spef)

.PHONY: handoff
handoff: check-views $(HANDOFF_FILES)
	@echo "handoff: views in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES) $(HANDOFF_FILES))

$(VIEWS_DIR)/dmc.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

$(VIEWS_DIR)/dmc.v: $(FLOW_RESULTS)/6_final.odb
	test -s $(FLOW_RESULTS)/6_final.v
	cp $(FLOW_RESULTS)/6_final.v $@

$(VIEWS_DIR)/dmc_%.spef: $(VIEWS_DIR)/dmc_%.lib
	test -s $(VIEWS_WORK)/lib_$*/dmc_$*.spef
	cp $(VIEWS_WORK)/lib_$*/dmc_$*.spef $@

# Own checks and the view check on bad inputs, each of which must fail
.PHONY: bad-inputs
bad-inputs: check-bad-inputs check-views-bad

# Whole sign-off of releases 1.3 and 2.1, with the rebuild of 1.0 to 1.2
# The layouts of 1.0, 1.1 and 1.2 are rebuilt, since 1.2 is the slot that 1.3
# and 2.1 keep, and sign-off compares their views with the committed ones.
# Then the own checks of 1.3 and 2.1 run side by side, and sign-off judges
# each of the two in full, one at a time. SIGNOFF_ARGS=--record writes the
# runs' figures into runs/signoff.csv, and SIGNOFF_ARGS=--release makes the
# two runs release runs, whose faults read the own checks' results. make
# signoff-earlier signs off releases 1.0, 1.1 and 1.2 in full again.
SIDE_DIR = $(DMC_BUILD)/side
SIGNOFF_FAILED = $(DMC_BUILD)/signoff.failed
SIGNOFF_EARLIER = dmc dmc_eco1 dmc_eco2

# Run sign-off of configuration $(1) into log $(2) while make target $(3) runs beside it
define SIGNOFF_BESIDE
@echo "signoff: $(1) beside make $(3), log in $(SIDE_DIR)/$(3).log"
$(MAKE) $(3) > $(SIDE_DIR)/$(3).log 2>&1 & side=$$!; \
  set -o pipefail; $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(2) || touch $(SIGNOFF_FAILED); \
  wait $$side || { echo "signoff: make $(3) failed"; touch $(SIGNOFF_FAILED); }; \
  cat $(SIDE_DIR)/$(3).log
endef

.PHONY: signoff signoff-earlier checks-1.0 eco-builds eco2-builds
signoff: route handoff $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	rm -f $(SIGNOFF_FAILED)
	mkdir -p $(SIDE_DIR)
	$(MAKE) g400-src r13-src
	@echo "signoff: builds of releases 1.1 and 1.2, and beside them of 2.1, then 1.3, logs in $(SIDE_DIR)"
	$(MAKE) g400-builds > $(SIDE_DIR)/g400-builds.log 2>&1 & grade=$$!; \
	  $(MAKE) eco-builds eco2-builds || touch $(SIGNOFF_FAILED); \
	  wait $$grade || { echo "signoff: the build of 2.1 failed"; tail -30 $(SIDE_DIR)/g400-builds.log; touch $(SIGNOFF_FAILED); }
	$(MAKE) r13-builds || touch $(SIGNOFF_FAILED)
	@echo "signoff: views of 1.0, 1.1 and 1.2 against the committed ones, beside the own checks of 1.3 and 2.1"
	$(MAKE) r13-checks > $(SIDE_DIR)/r13-checks.log 2>&1 & r13=$$!; \
	  $(MAKE) g400-checks > $(SIDE_DIR)/g400-checks.log 2>&1 & grade=$$!; \
	  for config in $(SIGNOFF_EARLIER); do \
	    $(SIGNOFF) run signoff/$$config.toml -j 2 --only lock,rebuilt --out $(DMC_BUILD)/signoff/$${config}_rebuilt \
	      || touch $(SIGNOFF_FAILED); done; \
	  wait $$r13 || { echo "signoff: the own checks of 1.3 failed"; touch $(SIGNOFF_FAILED); }; \
	  wait $$grade || { echo "signoff: the own checks of 2.1 failed"; touch $(SIGNOFF_FAILED); }; \
	  cat $(SIDE_DIR)/r13-checks.log $(SIDE_DIR)/g400-checks.log
	set -o pipefail; $(SIGNOFF) run signoff/dmc13.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/r13_signoff.log \
	  || touch $(SIGNOFF_FAILED)
	set -o pipefail; $(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/g400_signoff.log \
	  || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# Whole sign-off of releases 1.0, 1.1 and 1.2, each beside the own checks of the next
signoff-earlier: route handoff $(FLOW_RESULTS)/2_floorplan.def
	rm -f $(SIGNOFF_FAILED)
	mkdir -p $(SIDE_DIR)
	$(MAKE) eco-builds eco2-builds
	$(MAKE) checks-1.0 > $(SIDE_DIR)/checks-1.0.log 2>&1 || touch $(SIGNOFF_FAILED)
	$(call SIGNOFF_BESIDE,dmc,$(DMC_BUILD)/signoff.log,eco-checks)
	$(call SIGNOFF_BESIDE,dmc_eco1,$(DMC_BUILD)/eco1_signoff.log,eco2-checks)
	set -o pipefail; $(SIGNOFF) run signoff/dmc_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/eco2_signoff.log \
	  || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

checks-1.0:
	$(MAKE) -k checks CHECKS_DEF=$(FLOW_RESULTS)/6_final.def

eco-builds: eco-route eco-handoff $(ECO_SYNTH) $(ECO_DESIGN)

eco2-builds: eco2-route eco2-handoff $(ECO2_SYNTH) $(ECO2_DESIGN)

# Release 1.1, on the layout of this one
include mk/eco.mk
include mk/eco2.mk
include mk/g400.mk
include mk/r13.mk
include mk/g400_bench.mk
include mk/g400_faults.mk
include mk/g400_unit.mk
include mk/gate_idle.mk
include mk/fix_tests.mk
include mk/read_return.mk
