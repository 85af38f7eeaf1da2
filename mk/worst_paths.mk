# Worst-path excerpts and the floorplan picture

# Layout, parasitics and views
# The routed DEF is read, since openroad cannot read the flow's own database.
# The parasitics are sign-off's, one SPEF for each corner.
WORST_FLOW_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/sky130hd/dmc/base)
WORST_LAYOUT ?= $(WORST_FLOW_RESULTS)/6_final.def
WORST_SIGNOFF_DIR ?= build/signoff/dmc
WORST_SRAM_VIEWS ?= build/synth/views
WORST_SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
WORST_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
WORST_LEFS = $(WORST_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(WORST_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(WORST_SRAM_VIEWS)/$(WORST_SRAM).lef
WORST_DIR ?= build/worst_paths
WORST_THREADS ?= 4

# Setup at the slow corner, hold at the fast one, in both modes
WORST_RUNS = func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95

# Run the script for mode $(1) at corner $(2) with constraints $(3) into log $(4)
define WORST_RUN
WORST_LEFS="$(WORST_LEFS)" WORST_LAYOUT=$(WORST_LAYOUT) WORST_MODE=$(1) WORST_CORNER=$(2) \
  WORST_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib $(WORST_SRAM_VIEWS)/$(WORST_SRAM).lib" \
  WORST_SDC=$(3) WORST_SPEF=$(WORST_SIGNOFF_DIR)/parasitics/$(2).spef \
  timeout 1800 openroad -no_splash -threads $(WORST_THREADS) -exit scripts/worst_paths.tcl > $(4) 2>&1
endef

.PHONY: worst-paths worst-paths-bad floorplan-picture $(addprefix worst-paths-,$(WORST_RUNS))

worst-paths: $(addprefix worst-paths-,$(WORST_RUNS))

$(addprefix worst-paths-,$(WORST_RUNS)): worst-paths-%:
	@mkdir -p $(WORST_DIR)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst func_%,%,$(patsubst shift_%,%,$*)); \
	  echo "worst paths: $(WORST_LAYOUT), mode $$mode, corner $$corner, report in $(WORST_DIR)/$*.log"; \
	  status=0; $(call WORST_RUN,$$mode,$$corner,constraints/dmc_$$mode.sdc,$(WORST_DIR)/$*.log) || status=$$?; \
	  grep -e '^worst paths: [^-]' -e '^FAIL' -e '^WORST' $(WORST_DIR)/$*.log; \
	  test $$status -eq 0 && grep -q '^WORST PATHS DONE' $(WORST_DIR)/$*.log

# Bad input
# The functional classes are read against the shift constraints, which have
# no lane, core or APB clock, so the classes on those clocks match nothing and the
# run must fail.
worst-paths-bad:
	@mkdir -p $(WORST_DIR)
	@echo "bad inputs: worst paths of the functional mode with the shift constraints"
	@! $(call WORST_RUN,func,ss_100C_1v60,constraints/dmc_shift.sdc,$(WORST_DIR)/bad_func_with_shift.log)
	@grep -m 3 'FAIL class .* matches nothing' $(WORST_DIR)/bad_func_with_shift.log
	@grep '^WORST PATHS FAIL' $(WORST_DIR)/bad_func_with_shift.log
	@echo "bad inputs: the worst-path script failed as it must"

# Floorplan picture of the layout
# KLayout's Python draws it with Qt, which needs no display offscreen.
KLAYOUT ?= klayout
PICTURE_DEF ?= $(WORST_LAYOUT)
PICTURE_LEFS = $(WORST_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(WORST_SRAM_VIEWS)/$(WORST_SRAM).lef

floorplan-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/floorplan_picture.py -rd layout_def=$(PICTURE_DEF) \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=doc/floorplan.png -rd width=1200
