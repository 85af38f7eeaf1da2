# Release 1.3 at 80 MHz: release 1.2's sources with the patch of 1.3, in a
# new layout in the slot of release 1.2
#
# The layout runs the grade's flow of a new layout in that slot, with the
# constraints of 1.3, which time the lane clocks at the short end of their
# window. The spare groups of 1.1 are placed again.

R13_PATCH = eco/release_1_3.patch
R13_DIR = build/r13
R13_SRC = $(R13_DIR)/src
R13_DESIGN = $(R13_DIR)/design.json
R13_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN)"))["files"]))')
R13_BENCH_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN)"))["bench"]["files"]))')
R13_SDC = constraints/dmc13.sdc
R13_FUNC_SDC = constraints/dmc13_func.sdc

.PHONY: r13-src r13-synth r13-place r13-cts r13-grt r13-route r13-bench r13-checks r13-handoff r13-builds r13-signoff \
  r13-check-placed r13-early r13-eqcheck-placed r13-picture

# Copy of release 1.2 with the patch of 1.3
# The patch is checked first, so that it never changes the bench.
r13-src: $(R13_DESIGN)

$(R13_DESIGN): $(ECO2_DESIGN) $(R13_PATCH) scripts/check_patch.py scripts/eco_design.py
	$(PYTHON) scripts/check_patch.py $(R13_PATCH) $(ECO2_SRC)
	@echo "r13: release 1.3 in $(R13_SRC)"
	rm -rf $(R13_SRC)
	mkdir -p $(R13_DIR)
	cp -r $(ECO2_SRC) $(R13_SRC)
	patch -p1 -s -d $(R13_SRC) < $(R13_PATCH)
	$(PYTHON) scripts/eco_design.py $(R13_SRC)/design.json $@

# Synthesis with the functional constraints of 1.3
R13_SYNTH_DIR = $(R13_DIR)/synth
R13_SYNTH = $(R13_SYNTH_DIR)/dmc.synth.v

r13-synth: $(R13_SYNTH)

ifneq ($(SYNTH_DIR),$(R13_SYNTH_DIR))
$(R13_SYNTH): $(R13_DESIGN) $(TOOLS_DIR)/synth.tcl $(R13_FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) synth SYNTH_DIR=$(R13_SYNTH_DIR) RTL_FILES="$(R13_FILES)" SYNTH_SDC=$(R13_FUNC_SDC)
endif

# Layout in the slot of release 1.2
R13_VARIANT = r13
R13_RESULTS = $(FLOW_WORK)/results/sky130hd/dmc/$(R13_VARIANT)
R13_FLOW = $(call SLOT_FLOW,$(R13_VARIANT),$(R13_SYNTH),$(R13_SDC))
R13_DEF = build/flow/results/sky130hd/dmc/$(R13_VARIANT)/6_final.def

r13-place: $(R13_RESULTS)/3_place.def
r13-cts: $(R13_RESULTS)/4_cts.def
r13-grt: $(R13_RESULTS)/5_1_grt.def
r13-route: $(R13_RESULTS)/6_final.def $(R13_RESULTS)/6_final.gds

$(R13_RESULTS)/3_place.odb: $(R13_SYNTH) $(R13_SDC) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_LYT) $(wildcard flow/*.tcl flow/eco/spares.tcl) flow/config.mk
	@echo "r13: layout of release 1.3 through placement in $(R13_RESULTS), log in $(R13_DIR)/place.log"
	mkdir -p $(FLOW_WORK)
	$(R13_FLOW) place > $(R13_DIR)/place.log 2>&1 || { tail -30 $(R13_DIR)/place.log; exit 1; }
	grep '^ECO: ' $(R13_DIR)/place.log

$(R13_RESULTS)/2_floorplan.odb: $(R13_RESULTS)/3_place.odb

$(R13_RESULTS)/4_cts.odb: $(R13_RESULTS)/3_place.odb
	@echo "r13: clock tree and its repair, log in $(R13_DIR)/cts.log"
	$(R13_FLOW) cts > $(R13_DIR)/cts.log 2>&1 || { tail -30 $(R13_DIR)/cts.log; exit 1; }

$(R13_RESULTS)/5_1_grt.odb: $(R13_RESULTS)/4_cts.odb
	@echo "r13: global routing, log in $(R13_DIR)/grt.log"
	$(R13_FLOW) grt > $(R13_DIR)/grt.log 2>&1 || { tail -30 $(R13_DIR)/grt.log; exit 1; }

$(R13_RESULTS)/6_final.odb: $(R13_RESULTS)/5_1_grt.odb
	@echo "r13: detailed routing, fill and GDS in $(R13_RESULTS), log in $(R13_DIR)/route.log"
	$(R13_FLOW) finish > $(R13_DIR)/route.log 2>&1 || { tail -30 $(R13_DIR)/route.log; exit 1; }

$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/gds_pins.py $(R13_RESULTS)/6_1_merged.gds $@

# Checks of the placed layout, as CI runs them on 1.0's
r13-check-placed: $(R13_RESULTS)/3_place.def $(R13_RESULTS)/2_floorplan.def
	$(MAKE) eco-check-floorplan ECO_PLACED_DEF=$(R13_RESULTS)/3_place.def ECO_FLOORPLAN_DEF=$(R13_RESULTS)/2_floorplan.def

r13-early: $(R13_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/dmc13.toml -j $(THREADS) --early $(R13_RESULTS)/3_place.def --out $(DMC_BUILD)/signoff/r13_early

r13-eqcheck-placed: $(R13_RESULTS)/3_place.def
	$(MAKE) eqcheck NETLIST=$(R13_RESULTS)/3_place.v EQ_DIR=$(DMC_BUILD)/eq/r13_placed SYNTH_DIR=$(R13_SYNTH_DIR) \
	  RTL_FILES="$(R13_FILES)" SYNTH_SDC=$(R13_FUNC_SDC)

# Function of the copy through sign-off
r13-bench: $(R13_DESIGN)
	$(SIGNOFF) run signoff/dmc13.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(DMC_BUILD)/signoff/r13_bench

r13-bench-ci: $(R13_DESIGN)
	$(SIGNOFF) run signoff/dmc13.toml -j $(THREADS) --only lock,design,bench --out $(DMC_BUILD)/signoff/r13_ci

# Own checks on the layout of 1.3, idle power at the slow corner
R13_CHECKS_DIR = $(R13_DIR)/checks
R13_CHECKS_ARGS = CHECKS_FUNC_SDC=$(R13_FUNC_SDC) CHECKS_POWER_CORNER=ss_100C_1v60

r13-checks: $(R13_RESULTS)/6_final.def $(R13_RESULTS)/2_floorplan.def $(R13_DESIGN)
	$(MAKE) -k checks CHECKS_DIR=$(R13_CHECKS_DIR) CHECKS_DEF=$(R13_DEF) CHECKS_FLOW_RESULTS=$(dir $(R13_DEF)) \
	  CHECKS_BENCH_FILES="$(R13_BENCH_FILES)" $(R13_CHECKS_ARGS)
	$(MAKE) eco-check-floorplan ECO_PLACED_DEF=$(R13_DEF) ECO_FLOORPLAN_DEF=$(R13_RESULTS)/2_floorplan.def

# Hand-off views of release 1.3
R13_VIEWS_DIR = $(DMC_BUILD)/r13/views
R13_VIEWS_ARGS = VIEWS_DIR=$(R13_VIEWS_DIR) VIEWS_FLOW_RESULTS=$(R13_RESULTS) VIEWS_MODE_SDC_func=$(R13_FUNC_SDC) \
  VIEWS_HEADER="generated by make r13-handoff from the routed layout of release 1.3"
R13_HANDOFF_FILES = $(R13_VIEWS_DIR)/dmc.gds $(R13_VIEWS_DIR)/dmc.v \
  $(foreach corner,$(VIEWS_CORNERS),$(R13_VIEWS_DIR)/dmc_$(corner).spef)

r13-handoff: $(R13_RESULTS)/6_final.def $(R13_RESULTS)/6_final.gds
	$(MAKE) check-views $(R13_VIEWS_ARGS)
	cp $(R13_RESULTS)/6_final.gds $(R13_VIEWS_DIR)/dmc.gds
	test -s $(R13_RESULTS)/6_final.v
	cp $(R13_RESULTS)/6_final.v $(R13_VIEWS_DIR)/dmc.v
	for corner in $(VIEWS_CORNERS); do \
	  test -s $(R13_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef || exit 1; \
	  cp $(R13_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef $(R13_VIEWS_DIR)/dmc_$$corner.spef; done
	@echo "r13-handoff: views of release 1.3 in $(R13_VIEWS_DIR)"
	@cd $(R13_VIEWS_DIR) && ls -l dmc.lef dmc_*.lib dmc_*.sdc $(notdir $(R13_HANDOFF_FILES))
	@if cmp -s <(tail -n +2 $(R13_VIEWS_DIR)/dmc.lef) <(tail -n +2 views/release_1_2/dmc.lef); then \
	  echo "r13-handoff: LEF equal to release 1.2's below the title line"; \
	  else echo "r13-handoff: LEF differs from release 1.2's below the title line"; fi

r13-builds: r13-route r13-handoff $(R13_SYNTH) $(R13_DESIGN)

# Sign-off of release 1.3 and the own checks on its layout
r13-signoff: r13-builds
	rm -f $(DMC_BUILD)/r13_signoff.failed
	set -o pipefail; $(SIGNOFF) run signoff/dmc13.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/r13_signoff.log \
	  || touch $(DMC_BUILD)/r13_signoff.failed
	$(MAKE) r13-checks || touch $(DMC_BUILD)/r13_signoff.failed
	test ! -e $(DMC_BUILD)/r13_signoff.failed

# Layout picture of release 1.3, drawn from its final DEF
r13-picture: $(R13_RESULTS)/6_final.def
	TECH_LEF=$(WORST_PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(WORST_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  ADDITIONAL_LEFS=$(SRAM_LEF) DEF_FILE=$(R13_RESULTS)/6_final.def IMAGE_FILE=doc/layout_1_3.png IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -gui -exit flow/save_image.tcl

# Unit bench of the counters with the capture on 1.3, whose core end of the
# register handshake changed, and on the copy that counts two edges late
R13_UNIT_DIR = $(R13_DIR)/unit
R13_UNIT_RTL = $(R13_SRC)/rtl/dmc_pkg.sv $(R13_SRC)/rtl/dmc_regs_pkg.sv $(R13_SRC)/rtl/dmc_sync.sv

.PHONY: r13-unit
r13-unit: $(R13_DESIGN)
	@echo "r13-unit: counters and capture unit bench on 1.3, logs in $(R13_UNIT_DIR)"
	rm -rf $(R13_UNIT_DIR)
	mkdir -p $(R13_UNIT_DIR)/bad/rtl
	$(ECO2_UNIT_BUILD) --Mdir $(R13_UNIT_DIR)/good -o unit $(R13_UNIT_RTL) $(R13_SRC)/rtl/dmc_regs_core.sv \
	  $(R13_SRC)/rtl/dmc_err_capture.sv $(R13_SRC)/tests/err_counters_unit_tb.sv > $(R13_UNIT_DIR)/good_build.log 2>&1 \
	  || { tail -20 $(R13_UNIT_DIR)/good_build.log; exit 1; }
	$(R13_UNIT_DIR)/good/unit > $(R13_UNIT_DIR)/good.log 2>&1 || { tail -20 $(R13_UNIT_DIR)/good.log; exit 1; }
	grep -qx 'UNIT PASS' $(R13_UNIT_DIR)/good.log && ! grep -q 'UNIT FAIL' $(R13_UNIT_DIR)/good.log \
	  || { tail -5 $(R13_UNIT_DIR)/good.log; exit 1; }
	@echo "r13-unit: UNIT PASS on the counters and capture of 1.3"
	cp $(R13_SRC)/rtl/dmc_regs_core.sv $(R13_UNIT_DIR)/bad/rtl/
	patch -p1 -s -d $(R13_UNIT_DIR)/bad < $(R13_SRC)/tests/cases/counters_two_edges.patch
	! cmp -s $(R13_SRC)/rtl/dmc_regs_core.sv $(R13_UNIT_DIR)/bad/rtl/dmc_regs_core.sv
	$(ECO2_UNIT_BUILD) --Mdir $(R13_UNIT_DIR)/bad_obj -o unit $(R13_UNIT_RTL) $(R13_UNIT_DIR)/bad/rtl/dmc_regs_core.sv \
	  $(R13_SRC)/rtl/dmc_err_capture.sv $(R13_SRC)/tests/err_counters_unit_tb.sv > $(R13_UNIT_DIR)/bad_build.log 2>&1 \
	  || { tail -20 $(R13_UNIT_DIR)/bad_build.log; exit 1; }
	$(R13_UNIT_DIR)/bad_obj/unit > $(R13_UNIT_DIR)/bad.log 2>&1 || true
	grep -q 'UNIT FAIL' $(R13_UNIT_DIR)/bad.log && ! grep -qx 'UNIT PASS' $(R13_UNIT_DIR)/bad.log
	@echo "r13-unit: the copy that counts two edges late fails, as it must: $$(grep -m1 'UNIT FAIL' $(R13_UNIT_DIR)/bad.log)"
