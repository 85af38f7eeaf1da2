# DDR2-400 speed grade: the RTL of release 1.2 at a core period of 10 ns
#
# The grade's copy of the sources is release 1.2's copy with the bench patch
# of the grade applied. Its design description gives the core and lane clocks
# the grade's period. The trial synthesizes and places that copy with the
# grade's constraints on the floorplan of release 1.2.

G400_PERIOD = 10.0
G400_BENCH_PATCH = eco/release_2_0_bench.patch
G400_DIR = build/g400
G400_SRC = $(G400_DIR)/src
G400_DESIGN = $(G400_DIR)/design.json
G400_CLOCKS = core_clk lane_clk0 lane_clk1 lane_clk2

.PHONY: g400-src g400-bench

# Copy of release 1.2 with the grade's bench
g400-src: $(G400_DESIGN)

$(G400_DESIGN): $(ECO2_DESIGN) $(G400_BENCH_PATCH) scripts/eco_design.py scripts/grade_design.py
	@echo "g400: copy of release 1.2 with the grade's bench in $(G400_SRC)"
	rm -rf $(G400_SRC)
	mkdir -p $(G400_DIR)
	cp -r $(ECO2_SRC) $(G400_SRC)
	patch -p1 -s -d $(G400_SRC) < $(G400_BENCH_PATCH)
	$(PYTHON) scripts/eco_design.py $(G400_SRC)/design.json $(G400_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(G400_DIR)/design_copy.json $@ \
	  $(foreach clock,$(G400_CLOCKS),--clock $(clock)=$(G400_PERIOD))

# Function of the grade's copy at 10 ns through sign-off
g400-bench: $(G400_DESIGN)
	$(SIGNOFF) run signoff/dmc400.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(DMC_BUILD)/signoff/g400_bench

# Synthesis of the copy with the grade's functional constraints
# The bench patch changes no RTL, so the trial reads release 1.2's copy.
G400_SDC = constraints/dmc400.sdc
G400_FUNC_SDC = constraints/dmc400_func.sdc
G400_SYNTH_DIR = $(G400_DIR)/synth
G400_SYNTH = $(G400_SYNTH_DIR)/dmc.synth.v

.PHONY: g400-synth g400-cts g400-worst-paths
g400-synth: $(G400_SYNTH)

ifneq ($(SYNTH_DIR),$(G400_SYNTH_DIR))
$(G400_SYNTH): $(ECO2_DESIGN) $(TOOLS_DIR)/synth.tcl $(G400_FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) synth SYNTH_DIR=$(G400_SYNTH_DIR) RTL_FILES="$(ECO2_FILES)" SYNTH_SDC=$(G400_FUNC_SDC)
endif

# Trial layout through the clock tree and its timing repair
# The floorplan script holds the inner channel of release 1.2, so that the
# SRAM rows, the pins and the supply straps stay where 1.2 has them. The
# repair after the tree reads the port references of one corner at a time,
# as sign-off does.
G400_VARIANT = g400
G400_RESULTS = $(FLOW_WORK)/results/sky130hd/dmc/$(G400_VARIANT)
G400_INNER_CHANNEL = 175.2
G400_FLOW = FLOORPLAN_INNER_CHANNEL=$(G400_INNER_CHANNEL) DMC_REPAIR_BY_CORNER=1 $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  KLAYOUT_TECH_FILE=$(FLOW_LYT) DESIGN_CONFIG=$(DMC_HOME)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(G400_VARIANT) SYNTH_NETLIST_FILES=$(DMC_HOME)/$(G400_SYNTH) SDC_FILE=$(DMC_HOME)/$(G400_SDC) \
  SRAM_LEF=$(DMC_HOME)/$(SRAM_LEF) SRAM_LIB=$(DMC_HOME)/$(SRAM_LIB) NUM_CORES=$(THREADS)

g400-cts: $(G400_RESULTS)/4_cts.def

$(G400_RESULTS)/4_cts.odb: $(G400_SYNTH) $(G400_SDC) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_LYT) $(wildcard flow/*.tcl) flow/config.mk
	@echo "g400: trial layout through the clock tree in $(G400_RESULTS), log in $(G400_DIR)/cts.log"
	mkdir -p $(FLOW_WORK)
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
