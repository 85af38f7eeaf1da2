# Release 1.1: error capture, as a change on the routed layout of release 1.0
#
# The frozen RTL and scripts rebuild release 1.0. The change is the patch in
# eco/, applied to a copy of the sources under build/, synthesized on its own,
# and carried into the routed database of 1.0 by a scripted stage.

ECO_PATCH_FILE = eco/release_1_1.patch
ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/dmc.synth.v
ECO_VARIANT = eco1
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/dmc/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/dmc/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 0.1
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_VIEWS_DIR = $(DMC_BUILD)/eco1/views
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) design.json doc/interface.rst

# Files of the patched copy, read when a rule runs
ECO_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

.PHONY: eco-src eco-synth eco-patch eco-route eco-bench eco-checks eco-handoff eco-signoff

# Patched copy of the sources
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH_FILE) $(ECO_SOURCES) scripts/eco_design.py
	@echo "eco: patched copy of the sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb tests design.json $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH_FILE)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $@

# Synthesis of the patched copy
eco-synth: $(ECO_SYNTH)

# The synthesis rule itself runs in a second make with the copy's files.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH): $(ECO_DESIGN) $(TOOLS_DIR)/synth.tcl $(SYNTH_SDC) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_FILES)"
endif

# Cones of the changed registers, as a script on the routed database
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(ECO_SYNTH) $(FLOW_RESULTS)/6_final.def scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --layout-netlist $(FLOW_RESULTS)/6_final.v --patched $(ECO_SYNTH) \
	  --lef $(ECO_CELL_LEF) $(SRAM_LEF) --liberty $(ECO_LIBERTY) \
	  --tcl $@.tmp --report $(ECO_DIR)/patch.txt
	mv $@.tmp $@

# The change on the routed database, then fill, final report and GDS
ECO_FLOW = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) ECO_FROM=$(FLOW_RESULTS) ECO_PATCH=$(DMC_HOME)/$(ECO_DIR)/patch.tcl \
  ECO_SPARES=$(DMC_HOME)/flow/eco/spares.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

eco-route: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/patch.tcl $(FLOW_RESULTS)/6_final.odb flow/eco/eco_function.tcl flow/eco/spares.tcl
	@echo "eco: change on the routed layout, log in $(ECO_LOGS)/eco_function.log"
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_FLOW) run RUN_SCRIPT=$(DMC_HOME)/flow/eco/eco_function.tcl RUN_LOG_NAME_STEM=eco_function > $(ECO_DIR)/eco_function.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco_function.log; exit 1; }
	grep -e '^ECO' $(ECO_DIR)/eco_function.log
	test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(FLOW_LYT)
	@echo "eco: fill, final report and GDS in $(ECO_RESULTS)"
	$(ECO_FLOW) do-finish do-gds > $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_RESULTS)/6_1_merged.gds $@

# Function of the patched copy through sign-off
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/dmc_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(DMC_BUILD)/signoff/eco1_bench

# Own checks on the layout of the change, with the patched bench
# The layout is named by its path from the project's root, as sign-off's
# faults name it.
ECO_DEF = build/flow/results/sky130hd/dmc/$(ECO_VARIANT)/6_final.def
ECO_PLACED_DEF ?= $(ECO_DEF)
ECO_FLOORPLAN_DEF ?= build/flow/results/sky130hd/dmc/base/2_floorplan.def

.PHONY: eco-check-floorplan
eco-check-floorplan:
	FLOORPLAN_DEF=$(ECO_FLOORPLAN_DEF) PLACED_DEF=$(ECO_PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

eco-checks: $(ECO_RESULTS)/6_final.def $(ECO_DESIGN)
	$(MAKE) -k checks CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_DEF=$(ECO_DEF) CHECKS_FLOW_RESULTS=$(dir $(ECO_DEF)) \
	  CHECKS_BENCH_FILES="$(ECO_BENCH_FILES)"
	$(MAKE) eco-check-floorplan

# Hand-off views of release 1.1
ECO_HANDOFF_FILES = $(ECO_VIEWS_DIR)/dmc.gds $(ECO_VIEWS_DIR)/dmc.v \
  $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS_DIR)/dmc_$(corner).spef)

eco-handoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(MAKE) check-views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_FLOW_RESULTS=$(ECO_RESULTS) \
	  VIEWS_HEADER="generated by make eco-handoff from the routed layout of release 1.1"
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/dmc.gds
	test -s $(ECO_RESULTS)/6_final.v
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/dmc.v
	for corner in $(VIEWS_CORNERS); do \
	  test -s $(ECO_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef || exit 1; \
	  cp $(ECO_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef $(ECO_VIEWS_DIR)/dmc_$$corner.spef; done
	@echo "eco-handoff: views of release 1.1 in $(ECO_VIEWS_DIR)"
	@cd $(ECO_VIEWS_DIR) && ls -l dmc.lef dmc_*.lib dmc_*.sdc $(notdir $(ECO_HANDOFF_FILES))

# Sign-off of release 1.1 and the own checks on its layout
eco-signoff: eco-route eco-handoff $(ECO_SYNTH) $(ECO_DESIGN)
	rm -f $(DMC_BUILD)/eco1_signoff.failed
	set -o pipefail; $(SIGNOFF) run signoff/dmc_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/eco1_signoff.log \
	  || touch $(DMC_BUILD)/eco1_signoff.failed
	$(MAKE) eco-checks || touch $(DMC_BUILD)/eco1_signoff.failed
	test ! -e $(DMC_BUILD)/eco1_signoff.failed

# Unit bench of the capture, at the edge where a clear meets a take, and on a
# copy in which the clear wins, which must fail
ECO_UNIT_DIR = $(ECO_DIR)/unit
ECO_UNIT_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module err_capture_unit_tb

.PHONY: eco-unit
eco-unit: $(ECO_DESIGN)
	@echo "eco-unit: capture unit bench, logs in $(ECO_UNIT_DIR)"
	rm -rf $(ECO_UNIT_DIR)
	mkdir -p $(ECO_UNIT_DIR)/bad/rtl
	$(ECO_UNIT_BUILD) --Mdir $(ECO_UNIT_DIR)/good -o unit $(ECO_SRC)/rtl/dmc_pkg.sv $(ECO_SRC)/rtl/dmc_err_capture.sv \
	  $(ECO_SRC)/tests/err_capture_unit_tb.sv > $(ECO_UNIT_DIR)/good_build.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/good_build.log; exit 1; }
	$(ECO_UNIT_DIR)/good/unit > $(ECO_UNIT_DIR)/good.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/good.log; exit 1; }
	grep -qx 'UNIT PASS' $(ECO_UNIT_DIR)/good.log && ! grep -q 'UNIT FAIL' $(ECO_UNIT_DIR)/good.log \
	  || { tail -5 $(ECO_UNIT_DIR)/good.log; exit 1; }
	@echo "eco-unit: UNIT PASS on the patched capture"
	cp $(ECO_SRC)/rtl/dmc_err_capture.sv $(ECO_UNIT_DIR)/bad/rtl/
	patch -p1 -s -d $(ECO_UNIT_DIR)/bad < $(ECO_SRC)/tests/cases/err_capture_clear_loses.patch
	! cmp -s $(ECO_SRC)/rtl/dmc_err_capture.sv $(ECO_UNIT_DIR)/bad/rtl/dmc_err_capture.sv
	$(ECO_UNIT_BUILD) --Mdir $(ECO_UNIT_DIR)/bad_obj -o unit $(ECO_SRC)/rtl/dmc_pkg.sv $(ECO_UNIT_DIR)/bad/rtl/dmc_err_capture.sv \
	  $(ECO_SRC)/tests/err_capture_unit_tb.sv > $(ECO_UNIT_DIR)/bad_build.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/bad_build.log; exit 1; }
	$(ECO_UNIT_DIR)/bad_obj/unit > $(ECO_UNIT_DIR)/bad.log 2>&1 || true
	grep -q 'UNIT FAIL' $(ECO_UNIT_DIR)/bad.log && ! grep -qx 'UNIT PASS' $(ECO_UNIT_DIR)/bad.log
	@echo "eco-unit: the copy in which the clear wins fails, as it must: $$(grep -m1 'UNIT FAIL' $(ECO_UNIT_DIR)/bad.log)"
