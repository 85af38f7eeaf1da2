# DDR2-400 speed grade: release 2.1 at a core period of 10 ns
#
# Two copies of the sources are made. The bench copy is release 1.2's copy
# with the grade's bench patch applied, so that both benches can be compared
# on the same RTL. Release 2.1 is the bench copy with the release patches of
# 2.0 and 2.1 applied in turn. Its design description gives the core and lane
# clocks the grade's period.

G400_PERIOD = 10.0
G400_BENCH_PATCH = eco/release_2_0_bench.patch
G400_PATCH = eco/release_2_0.patch
G400_FIX_PATCH = eco/release_2_1.patch
G400_DIR = build/g400
G400_COPY_DIR = $(G400_DIR)/bench_copy
G400_COPY_SRC = $(G400_COPY_DIR)/src
G400_COPY_DESIGN = $(G400_COPY_DIR)/design.json
G400_SRC = $(G400_DIR)/src
G400_DESIGN = $(G400_DIR)/design.json
G400_CLOCKS = core_clk lane_clk0 lane_clk1 lane_clk2
G400_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G400_DESIGN)"))["files"]))')

.PHONY: g400-src g400-bench g400-patch-check g400-patch-check-bad-input

# Copy of release 1.2 with the grade's bench
$(G400_COPY_DESIGN): $(ECO2_DESIGN) $(G400_BENCH_PATCH) scripts/eco_design.py scripts/grade_design.py
	@echo "g400: copy of release 1.2 with the grade's bench in $(G400_COPY_SRC)"
	rm -rf $(G400_COPY_SRC)
	mkdir -p $(G400_COPY_DIR)
	cp -r $(ECO2_SRC) $(G400_COPY_SRC)
	patch -p1 -s -d $(G400_COPY_SRC) < $(G400_BENCH_PATCH)
	$(PYTHON) scripts/eco_design.py $(G400_COPY_SRC)/design.json $(G400_COPY_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(G400_COPY_DIR)/design_copy.json $@ \
	  $(foreach clock,$(G400_CLOCKS),--clock $(clock)=$(G400_PERIOD))

# Release 2.0: the bench copy with the release patch of 2.0
# Each release patch is checked first, so that none changes the bench.
G400_OLD_DIR = $(G400_DIR)/release_2_0
G400_OLD_SRC = $(G400_OLD_DIR)/src
G400_OLD_DESIGN = $(G400_OLD_DIR)/design.json

$(G400_OLD_DESIGN): $(G400_COPY_DESIGN) $(G400_PATCH) scripts/check_patch.py scripts/eco_design.py scripts/grade_design.py
	$(PYTHON) scripts/check_patch.py $(G400_PATCH) $(G400_COPY_SRC)
	@echo "g400: release 2.0 in $(G400_OLD_SRC)"
	rm -rf $(G400_OLD_SRC)
	mkdir -p $(G400_OLD_DIR)
	cp -r $(G400_COPY_SRC) $(G400_OLD_SRC)
	patch -p1 -s -d $(G400_OLD_SRC) < $(G400_PATCH)
	$(PYTHON) scripts/eco_design.py $(G400_OLD_SRC)/design.json $(G400_OLD_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(G400_OLD_DIR)/design_copy.json $@ \
	  $(foreach clock,$(G400_CLOCKS),--clock $(clock)=$(G400_PERIOD))

# Release 2.1: release 2.0 with the release patch of 2.1
g400-src: $(G400_DESIGN)

$(G400_DESIGN): $(G400_OLD_DESIGN) $(G400_FIX_PATCH) scripts/check_patch.py scripts/eco_design.py scripts/grade_design.py
	$(PYTHON) scripts/check_patch.py $(G400_FIX_PATCH) $(G400_OLD_SRC)
	@echo "g400: release 2.1 in $(G400_SRC)"
	rm -rf $(G400_SRC)
	cp -r $(G400_OLD_SRC) $(G400_SRC)
	patch -p1 -s -d $(G400_SRC) < $(G400_FIX_PATCH)
	$(PYTHON) scripts/eco_design.py $(G400_SRC)/design.json $(G400_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(G400_DIR)/design_copy.json $@ \
	  $(foreach clock,$(G400_CLOCKS),--clock $(clock)=$(G400_PERIOD))

# Which files the release patches touch
g400-patch-check: $(G400_OLD_DESIGN)
	$(PYTHON) scripts/check_patch.py $(G400_PATCH) $(G400_COPY_SRC)
	$(PYTHON) scripts/check_patch.py $(G400_FIX_PATCH) $(G400_OLD_SRC)

# The check must refuse a patch that changes the bench, the design's clocks or
# more than the port connections of an earlier unit bench
g400-patch-check-bad-input: $(G400_COPY_DESIGN)
	! $(PYTHON) scripts/check_patch.py tests/cases/patch_touches_bench.patch $(G400_COPY_SRC)
	! $(PYTHON) scripts/check_patch.py tests/cases/patch_changes_design.patch $(G400_COPY_SRC)
	! $(PYTHON) scripts/check_patch.py tests/cases/patch_changes_unit_bench.patch $(G400_COPY_SRC) \
	  > $(G400_DIR)/patch_unit_bench.log 2>&1
	grep 'REFUSED  tests/err_counters_unit_tb.sv' $(G400_DIR)/patch_unit_bench.log
	@echo "g400-patch-check-bad-input: the three patches are refused, as they must be"

# Function of the grade's copy at 10 ns through sign-off
g400-bench: $(G400_DESIGN)
	$(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(DMC_BUILD)/signoff/g400_bench

# Synthesis of release 2.1 with the grade's functional constraints
G400_SDC = constraints/dmc400.sdc
G400_FUNC_SDC = constraints/dmc400_func.sdc
G400_SYNTH_DIR = $(G400_DIR)/synth
G400_SYNTH = $(G400_SYNTH_DIR)/dmc.synth.v

.PHONY: g400-synth g400-cts g400-worst-paths
g400-synth: $(G400_SYNTH)

ifneq ($(SYNTH_DIR),$(G400_SYNTH_DIR))
$(G400_SYNTH): $(G400_DESIGN) $(TOOLS_DIR)/synth.tcl $(G400_FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) synth SYNTH_DIR=$(G400_SYNTH_DIR) RTL_FILES="$(G400_FILES)" SYNTH_SDC=$(G400_FUNC_SDC)
endif

# Trial layout through the clock tree and its timing repair
# The floorplan script holds the inner channel of release 1.2, so that the
# SRAM rows, the pins and the supply straps stay where 1.2 has them. The
# repairs after the tree and at global routing read the port references of
# one corner at a time, as sign-off does. Before the repair after the tree,
# the scheduler's gated tree is brought to the always-open tree at the pick's
# registers, and the lane inputs are padded for hold on their own nets.
G400_VARIANT = g400
G400_RESULTS = $(FLOW_WORK)/results/sky130hd/dmc/$(G400_VARIANT)
G400_INNER_CHANNEL = 175.2
# A clkbuf_2 ahead of the scheduler's gate took the trees' gap at the pick's
# registers from 0.12 to -0.05 ns at the slow corner, read from the DEF of the
# trial's tree stage (flow/pick_trees.tcl tells why there).
G400_SCHEDULER_TREE_DELAY = sky130_fd_sc_hd__clkbuf_2
# Flow of a layout in the slot of release 1.2, with variant $(1), netlist $(2)
# and layout constraints $(3)
SLOT_FLOW = FLOORPLAN_INNER_CHANNEL=$(G400_INNER_CHANNEL) DMC_REPAIR_BY_CORNER=1 \
  DMC_SCHEDULER_TREE_DELAY=$(G400_SCHEDULER_TREE_DELAY) DMC_PAD_LANE_INPUTS=1 $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  KLAYOUT_TECH_FILE=$(FLOW_LYT) DESIGN_CONFIG=$(DMC_HOME)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(1) SYNTH_NETLIST_FILES=$(DMC_HOME)/$(2) SDC_FILE=$(DMC_HOME)/$(3) \
  SRAM_LEF=$(DMC_HOME)/$(SRAM_LEF) SRAM_LIB=$(DMC_HOME)/$(SRAM_LIB) NUM_CORES=$(THREADS) \
  PRE_DETAIL_PLACE_TCL=$(DMC_HOME)/flow/detail_place_spares.tcl
G400_FLOW = $(call SLOT_FLOW,$(G400_VARIANT),$(G400_SYNTH),$(G400_SDC))

g400-cts: $(G400_RESULTS)/4_cts.def

# Floorplan and placement, with the spare groups of release 1.1
.PHONY: g400-place
g400-place: $(G400_RESULTS)/3_place.def

$(G400_RESULTS)/3_place.odb: $(G400_SYNTH) $(G400_SDC) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_LYT) $(wildcard flow/*.tcl flow/eco/spares.tcl) flow/config.mk
	@echo "g400: layout of release 2.1 through placement in $(G400_RESULTS), log in $(G400_DIR)/place.log"
	mkdir -p $(FLOW_WORK)
	$(G400_FLOW) place > $(G400_DIR)/place.log 2>&1 || { tail -30 $(G400_DIR)/place.log; exit 1; }
	grep '^ECO: ' $(G400_DIR)/place.log

$(G400_RESULTS)/4_cts.odb: $(G400_RESULTS)/3_place.odb
	@echo "g400: clock tree and its repair, log in $(G400_DIR)/cts.log"
	$(G400_FLOW) cts > $(G400_DIR)/cts.log 2>&1 || { tail -30 $(G400_DIR)/cts.log; exit 1; }

# Worst path of each class on the trial layout, wires estimated from placement
G400_WORST_STAGE ?= 5_1_grt
G400_WORST_DIR = $(G400_DIR)/worst_paths/$(G400_WORST_STAGE)
G400_WORST_RUNS = func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95
G400_MODE_SDC_func = $(G400_FUNC_SDC)
G400_MODE_SDC_shift = constraints/dmc_shift.sdc

g400-worst-paths: $(addprefix g400-worst-paths-,$(G400_WORST_RUNS))

.PHONY: $(addprefix g400-worst-paths-,$(G400_WORST_RUNS))
$(addprefix g400-worst-paths-,$(G400_WORST_RUNS)): g400-worst-paths-%: $(G400_RESULTS)/$(G400_WORST_STAGE).def
	@mkdir -p $(G400_WORST_DIR)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst func_%,%,$(patsubst shift_%,%,$*)); \
	  sdc=$$([ $$mode = func ] && echo $(G400_MODE_SDC_func) || echo $(G400_MODE_SDC_shift)); \
	  echo "g400 worst paths: $(G400_WORST_STAGE), mode $$mode, corner $$corner, report in $(G400_WORST_DIR)/$*.log"; \
	  status=0; WORST_LEFS="$(WORST_LEFS)" WORST_LAYOUT=$(G400_RESULTS)/$(G400_WORST_STAGE).def WORST_MODE=$$mode WORST_CORNER=$$corner \
	  WORST_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(WORST_SRAM_VIEWS)/$(WORST_SRAM).lib" \
	  WORST_SDC=$$sdc WORST_SPEF=placement WORST_RC=$(WORST_PLATFORM)/setRC.tcl WORST_PORT_BUSES=1 \
	  timeout 1800 openroad -no_splash -threads $(WORST_THREADS) -exit scripts/worst_paths.tcl > $(G400_WORST_DIR)/$*.log 2>&1 || status=$$?; \
	  grep -e '^worst paths: [^-]' -e '^FAIL' -e '^WORST' $(G400_WORST_DIR)/$*.log; \
	  test $$status -eq 0 && grep -q '^WORST PATHS DONE' $(G400_WORST_DIR)/$*.log

# Trial layout through global routing, whose wires are closer to the routed ones
.PHONY: g400-grt
g400-grt: $(G400_RESULTS)/5_1_grt.def

$(G400_RESULTS)/5_1_grt.odb: $(G400_RESULTS)/4_cts.odb
	@echo "g400: trial layout through global routing, log in $(G400_DIR)/grt.log"
	$(G400_FLOW) grt > $(G400_DIR)/grt.log 2>&1 || { tail -30 $(G400_DIR)/grt.log; exit 1; }

# Port ends after the tree, the flow's session against one corner at a time
# The flow's session loads both corners and reads the constraints through the
# hook's proc, as the repair after the tree does, and each one-corner session
# reads them as sign-off does. Every port end's setup slack at the slow corner
# and hold slack at the fast corner must agree within 5 ps. The sessions run
# on the flow's own executable, whose timer the hook's proc was written for.
# G400_CHECK_DEF may name any tree-stage DEF of the grade.
G400_CHECK_DEF ?= $(G400_RESULTS)/4_cts.def
G400_CHECK_DIR = $(G400_DIR)/corner_check
G400_CHECK_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)
G400_CHECK_SESSION = CHECK_LEFS="$(WORST_LEFS)" CHECK_DEF=$(G400_CHECK_DEF) CHECK_SDC=$(G400_SDC) \
  CHECK_WIRE_RC=$(WORST_PLATFORM)/setRC.tcl CHECK_HOOK=$(1) \
  CHECK_SLOW_LIBS="$(call G400_CHECK_CELL_LIBS,ss_100C_1v60)" CHECK_FAST_LIBS="$(call G400_CHECK_CELL_LIBS,ff_n40C_1v95)" \
  timeout 1800 $(OPENROAD_EXE) -no_splash -threads 1 -exit scripts/corner_check.tcl

# Run the three sessions side by side with hook $(1) in folder $(2), then compare
define G400_CORNER_CHECK
@mkdir -p $(2)
@echo "g400 corner check: $(G400_CHECK_DEF) with the hook $(1), logs in $(2)"
@rm -f $(2)/flow.tsv $(2)/slow.tsv $(2)/fast.tsv
@for session in flow slow fast; do \
  CHECK_SESSION=$$session CHECK_TABLE=$(2)/$$session.tsv $(call G400_CHECK_SESSION,$(1)) > $(2)/$$session.log 2>&1 & \
done; wait
@grep -h -e '^Corner check:.* at ' -e '^FAIL' $(2)/flow.log $(2)/slow.log $(2)/fast.log
$(PYTHON) scripts/corner_check.py $(2)/flow.tsv $(2)/slow.tsv $(2)/fast.tsv > $(2)/compare.log 2>&1; \
  status=$$?; cat $(2)/compare.log; exit $$status
endef

.PHONY: g400-corner-check g400-corner-check-bad
g400-corner-check: $(G400_CHECK_DEF) scripts/corner_check.tcl scripts/corner_check.py
	$(call G400_CORNER_CHECK,flow/corner_constraints.tcl,$(G400_CHECK_DIR)/hook)

# Bad input
# The hook of releases 1.0 to 1.2 reads the constraints over both corners at
# once, so its port ends differ from a one-corner session and the check must
# fail.
g400-corner-check-bad: $(G400_CHECK_DEF) scripts/corner_check.tcl scripts/corner_check.py
	@echo "bad inputs: the corner check with the constraints read over both corners"
	@! $(MAKE) --no-print-directory g400-corner-check-run G400_CHECK_RUN_HOOK=tests/cases/corner_constraints_both.tcl \
	  G400_CHECK_RUN_DIR=$(G400_CHECK_DIR)/both_corners G400_CHECK_DEF=$(G400_CHECK_DEF)
	@grep -q '^FAIL setup' $(G400_CHECK_DIR)/both_corners/compare.log
	@grep -q '^CORNER CHECK FAIL' $(G400_CHECK_DIR)/both_corners/compare.log
	@echo "bad inputs: the comparison with a missing table, a slack that is no number and no hold ends"
	@cd $(G400_CHECK_DIR)/both_corners && cat slow.tsv > alone.tsv && tail -n +2 fast.tsv >> alone.tsv \
	  && $(PYTHON) $(DMC_HOME)/scripts/corner_check.py alone.tsv slow.tsv fast.tsv > bad_tables.log 2>&1 \
	  && head -1 fast.tsv > no_ends.tsv && sed '2s/\t[^\t]*$$/\tnone/' fast.tsv > unreadable.tsv \
	  && for tables in "missing.tsv slow.tsv fast.tsv" "alone.tsv slow.tsv unreadable.tsv" "alone.tsv slow.tsv no_ends.tsv"; do \
	    ! $(PYTHON) $(DMC_HOME)/scripts/corner_check.py $$tables > bad_tables.log 2>&1 || exit 1; grep '^FAIL' bad_tables.log; done
	@echo "bad inputs: the corner check failed as it must"

.PHONY: g400-corner-check-run
g400-corner-check-run:
	$(call G400_CORNER_CHECK,$(G400_CHECK_RUN_HOOK),$(G400_CHECK_RUN_DIR))

# Detailed routing, fill and GDS of release 2.1
.PHONY: g400-route
g400-route: $(G400_RESULTS)/6_final.def $(G400_RESULTS)/6_final.gds

$(G400_RESULTS)/6_final.odb: $(G400_RESULTS)/5_1_grt.odb
	@echo "g400: detailed routing, fill and GDS in $(G400_RESULTS), log in $(G400_DIR)/route.log"
	$(G400_FLOW) finish > $(G400_DIR)/route.log 2>&1 || { tail -30 $(G400_DIR)/route.log; exit 1; }

$(G400_RESULTS)/6_final.gds: $(G400_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/gds_pins.py $(G400_RESULTS)/6_1_merged.gds $@

# Worst path of each class on the routed layout of release 1.2, timed with the
# grade's constraints and sign-off's parasitics of 1.2
G400_RECORD_DIR = $(G400_DIR)/record_1_2
G400_RECORD_SIGNOFF = $(DMC_BUILD)/signoff/dmc_eco2

.PHONY: g400-record-paths
g400-record-paths:
	@mkdir -p $(G400_RECORD_DIR)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  echo "g400 record: release 1.2 at 10 ns, corner $$corner, report in $(G400_RECORD_DIR)/func_$$corner.log"; \
	  WORST_LEFS="$(WORST_LEFS)" WORST_LAYOUT=$(ECO2_DEF) WORST_MODE=func WORST_CORNER=$$corner \
	  WORST_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(WORST_SRAM_VIEWS)/$(WORST_SRAM).lib" \
	  WORST_SDC=$(G400_FUNC_SDC) WORST_SPEF=$(G400_RECORD_SIGNOFF)/parasitics/$$corner.spef WORST_PORT_BUSES=1 \
	  timeout 1800 openroad -no_splash -threads $(WORST_THREADS) -exit scripts/worst_paths.tcl > $(G400_RECORD_DIR)/func_$$corner.log 2>&1; \
	  grep -q '^WORST PATHS DONE' $(G400_RECORD_DIR)/func_$$corner.log || { grep '^FAIL' $(G400_RECORD_DIR)/func_$$corner.log; exit 1; }; \
	done

# The grade's bench at 10 ns through sign-off, without coverage and mutants
.PHONY: g400-bench-ci
g400-bench-ci: $(G400_DESIGN)
	$(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) --only lock,design,bench --out $(DMC_BUILD)/signoff/g400_ci

# Own checks on the layout of release 2.1, with the grade's constraints and
# the workload at the grade's period
G400_CHECKS_DIR = $(G400_DIR)/checks
G400_DEF = build/flow/results/sky130hd/dmc/$(G400_VARIANT)/6_final.def
G400_BENCH_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(G400_DESIGN)"))["bench"]["files"]))')
G400_CHECKS_ARGS = CHECKS_FUNC_SDC=$(G400_FUNC_SDC) CHECKS_POWER_CORNER=ss_100C_1v60 CHECKS_WORKLOAD_ARGS=+period_ns=$(G400_PERIOD) CHECKS_WINDOW_TOLERANCE_PS=2500
G400_VIEWS_DIR = $(DMC_BUILD)/g400/views
G400_VIEWS_ARGS = VIEWS_DIR=$(G400_VIEWS_DIR) VIEWS_FLOW_RESULTS=$(G400_RESULTS) VIEWS_MODE_SDC_func=$(G400_FUNC_SDC) \
  VIEWS_HEADER="generated by make g400-handoff from the routed layout of release 2.1"

.PHONY: g400-checks g400-check-floorplan g400-handoff g400-signoff g400-builds

# The floorplan of 2.1 against its own floorplan stage and the flow's settings
g400-check-floorplan: $(G400_RESULTS)/6_final.def $(G400_RESULTS)/2_floorplan.def
	$(MAKE) eco-check-floorplan ECO_PLACED_DEF=$(G400_DEF) ECO_FLOORPLAN_DEF=$(G400_RESULTS)/2_floorplan.def

$(G400_RESULTS)/2_floorplan.odb: $(G400_RESULTS)/3_place.odb

g400-checks: $(G400_RESULTS)/6_final.def $(G400_DESIGN)
	$(MAKE) -k checks CHECKS_DIR=$(G400_CHECKS_DIR) CHECKS_DEF=$(G400_DEF) CHECKS_FLOW_RESULTS=$(dir $(G400_DEF)) \
	  CHECKS_BENCH_FILES="$(G400_BENCH_FILES)" $(G400_CHECKS_ARGS)
	$(MAKE) g400-check-floorplan

# Hand-off views of release 2.1
G400_HANDOFF_FILES = $(G400_VIEWS_DIR)/dmc.gds $(G400_VIEWS_DIR)/dmc.v \
  $(foreach corner,$(VIEWS_CORNERS),$(G400_VIEWS_DIR)/dmc_$(corner).spef)

g400-handoff: $(G400_RESULTS)/6_final.def $(G400_RESULTS)/6_final.gds
	$(MAKE) check-views $(G400_VIEWS_ARGS)
	cp $(G400_RESULTS)/6_final.gds $(G400_VIEWS_DIR)/dmc.gds
	test -s $(G400_RESULTS)/6_final.v
	cp $(G400_RESULTS)/6_final.v $(G400_VIEWS_DIR)/dmc.v
	for corner in $(VIEWS_CORNERS); do \
	  test -s $(G400_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef || exit 1; \
	  cp $(G400_VIEWS_DIR)/work/lib_$$corner/dmc_$$corner.spef $(G400_VIEWS_DIR)/dmc_$$corner.spef; done
	@echo "g400-handoff: views of release 2.1 in $(G400_VIEWS_DIR)"
	@cd $(G400_VIEWS_DIR) && ls -l dmc.lef dmc_*.lib dmc_*.sdc $(notdir $(G400_HANDOFF_FILES))
	@if cmp -s <(tail -n +2 $(G400_VIEWS_DIR)/dmc.lef) <(tail -n +2 views/release_1_2/dmc.lef); then \
	  echo "g400-handoff: LEF equal to release 1.2's below the title line"; \
	  else echo "g400-handoff: LEF differs from release 1.2's below the title line"; fi

g400-builds: g400-route g400-handoff $(G400_SYNTH) $(G400_DESIGN)

# Sign-off of release 2.1 and the own checks on its layout
g400-signoff: g400-builds
	rm -f $(DMC_BUILD)/g400_signoff.failed
	set -o pipefail; $(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(DMC_BUILD)/g400_signoff.log \
	  || touch $(DMC_BUILD)/g400_signoff.failed
	$(MAKE) g400-checks || touch $(DMC_BUILD)/g400_signoff.failed
	test ! -e $(DMC_BUILD)/g400_signoff.failed

# Checks of the placed layout of 2.1, as CI runs them on 1.0's
.PHONY: g400-check-placed g400-early g400-eqcheck-placed
g400-check-placed: $(G400_RESULTS)/3_place.def $(G400_RESULTS)/2_floorplan.def
	$(MAKE) eco-check-floorplan ECO_PLACED_DEF=$(G400_RESULTS)/3_place.def ECO_FLOORPLAN_DEF=$(G400_RESULTS)/2_floorplan.def

g400-early: $(G400_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) --early $(G400_RESULTS)/3_place.def --out $(DMC_BUILD)/signoff/g400_early

# Placed netlist of 2.1 against its synthesized netlist, and that against the RTL
g400-eqcheck-placed: $(G400_RESULTS)/3_place.def
	$(MAKE) eqcheck NETLIST=$(G400_RESULTS)/3_place.v EQ_DIR=$(DMC_BUILD)/eq/g400_placed SYNTH_DIR=$(G400_SYNTH_DIR) \
	  RTL_FILES="$(G400_FILES)" SYNTH_SDC=$(G400_FUNC_SDC)

# Layout picture of release 2.1, drawn from its final DEF
.PHONY: g400-picture
g400-picture: $(G400_RESULTS)/6_final.def
	TECH_LEF=$(WORST_PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(WORST_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  ADDITIONAL_LEFS=$(SRAM_LEF) DEF_FILE=$(G400_RESULTS)/6_final.def IMAGE_FILE=doc/layout_2_1.png IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -gui -exit flow/save_image.tcl
