# Project checks outside sign-off

CHECKS_DIR ?= build/checks
CHECKS_FUNC_SDC ?= constraints/dmc_func.sdc
CHECKS_MODE_SDC_func = $(CHECKS_FUNC_SDC)
CHECKS_MODE_SDC_shift ?= constraints/dmc_shift.sdc
CHECKS_THREADS ?= 4
POPPY ?= poppy
CHECKS_OPENROAD = openroad -no_splash -threads $(CHECKS_THREADS) -exit

# Layouts
# The checks read the routed layout of the flow. Until it exists, give
# CHECKS_DEF a placed DEF, and the scripts estimate parasitics from placement.
# Prerequisites name these files in the second expansion, so that the flow's
# results folder may be set after this file is read.
CHECKS_FLOW_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/sky130hd/dmc/base)
CHECKS_DEF ?= $(CHECKS_FLOW_RESULTS)/6_final.def
CHECKS_PLACED_DEF ?= $(CHECKS_FLOW_RESULTS)/3_place.def
.SECONDEXPANSION:

# Views
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
SRAM_LEF ?= build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SRAM_LIB ?= build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECKS_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
CHECKS_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
CHECKS_WIRE_RC = $(CHECKS_PLATFORM)/setRC.tcl

# Extraction rules: slow corner with maximum RC, typical nominal, fast minimum
CHECKS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECKS_RC_ss_100C_1v60 = max
CHECKS_RC_tt_025C_1v80 = nom
CHECKS_RC_ff_n40C_1v95 = min
CHECKS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CHECKS_RC_$(1)).calibre

# Environment of one corner for the layout scripts
CHECKS_LAYOUT_ENV = CHECK_LEFS="$(CHECKS_LEFS)" CHECK_CORNER=$(1) \
  CHECK_LIBS="$(call CHECKS_CELL_LIB,$(1)) $(SRAM_LIB)" CHECK_RCX_RULES=$(call CHECKS_RCX_RULES,$(1)) \
  CHECK_WIRE_RC=$(CHECKS_WIRE_RC) CHECK_WORK=$(CHECKS_DIR)/work

# Gate-level simulation in four states with the kit's cell and SRAM models
CHECKS_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECKS_GATE_SIM = $(POPPY) sim --threads $(CHECKS_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CHECKS_CELL_MODELS)

# Show a log without the tools' own information lines and the SRAM model's
# access messages
CHECKS_SHOW = grep -v -e '^\[INFO' -e '^\[WARNING STA-1' -e '^  sky130_' -e ' Reading ' -e ' Writing ' -e 'warning: ' $(1)

.PHONY: checks check-gray check-clock check-sram-slew check-netlist check-scan check-xcheck check-activity check-power check-bad-inputs

checks: check-gray check-clock check-sram-slew check-scan check-xcheck check-power

# Gray pointers at the slow corner in functional mode
check-gray: $$(CHECKS_DEF) $$(SRAM_LEF) $$(SRAM_LIB)
	@echo "gray: $(CHECKS_DEF), log in $(CHECKS_DIR)/gray/gray_skew.log"
	@mkdir -p $(CHECKS_DIR)/gray
	@status=0; $(call CHECKS_LAYOUT_ENV,ss_100C_1v60) CHECK_DEF=$(CHECKS_DEF) CHECK_SDC=$(CHECKS_FUNC_SDC) \
	  timeout 900 $(CHECKS_OPENROAD) scripts/gray_skew.tcl > $(CHECKS_DIR)/gray/gray_skew.log 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_DIR)/gray/gray_skew.log); \
	  test $$status -eq 0 && grep -q '^GRAY SKEW PASS' $(CHECKS_DIR)/gray/gray_skew.log

# Clock trees in both modes at every corner, every run reported before the verdict
check-clock: $$(CHECKS_DEF) $$(SRAM_LEF) $$(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=; $(foreach mode,func shift,$(foreach corner,$(CHECKS_CORNERS),$(call CHECKS_CLOCK_RUN,$(mode),$(corner)))) \
	  if test -n "$$failed"; then echo "clock: failed in$$failed"; exit 1; fi

# Run the clock tree script in mode $(1) at corner $(2)
CHECKS_CLOCK_LOG = $(CHECKS_DIR)/clock/clock_$(1)_$(2).log
define CHECKS_CLOCK_RUN
echo "clock: $(CHECKS_DEF), mode $(1), corner $(2), log in $(CHECKS_CLOCK_LOG)"; \
  status=0; $(call CHECKS_LAYOUT_ENV,$(2)) CHECK_DEF=$(CHECKS_DEF) CHECK_MODE=$(1) CHECK_SDC=$(CHECKS_MODE_SDC_$(1)) \
    timeout 1800 $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(CHECKS_CLOCK_LOG) 2>&1 || status=$$?; \
  $(call CHECKS_SHOW,$(CHECKS_CLOCK_LOG)); \
  test $$status -eq 0 && grep -q '^CLOCK TREE PASS' $(CHECKS_CLOCK_LOG) || failed="$$failed $(1)/$(2)"; \
  
endef

# SRAM input slews at the slow and fast corners, against the limit that the
# run-time SRAM view carries
CHECKS_SRAM_SLEW ?= $(SRAM_PIN_SLEW)
CHECKS_SRAM_CORNERS = ss_100C_1v60 ff_n40C_1v95
define CHECKS_SRAM_RUN
echo "sram slew: $(CHECKS_DEF), corner $(1), log in $(CHECKS_DIR)/sram/sram_slew_$(1).log"; \
  status=0; $(call CHECKS_LAYOUT_ENV,$(1)) CHECK_DEF=$(CHECKS_DEF) CHECK_SDC=$(CHECKS_FUNC_SDC) \
    CHECK_SRAM_SLEW=$(CHECKS_SRAM_SLEW) CHECK_WORK=$(CHECKS_DIR)/sram \
    timeout 1800 $(CHECKS_OPENROAD) scripts/sram_slew.tcl > $(CHECKS_DIR)/sram/sram_slew_$(1).log 2>&1 || status=$$?; \
  grep -e '^FAIL' $(CHECKS_DIR)/sram/sram_slew_$(1).log | head -12; \
  grep -e '^SRAM' -e '^FIGURE' $(CHECKS_DIR)/sram/sram_slew_$(1).log; \
  test $$status -eq 0 && grep -q '^SRAM SLEW PASS' $(CHECKS_DIR)/sram/sram_slew_$(1).log || failed="$$failed $(1)"; \
  
endef

check-sram-slew: $$(CHECKS_DEF) $$(SRAM_LEF) $$(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)/sram
	@failed=; $(foreach corner,$(CHECKS_SRAM_CORNERS),$(call CHECKS_SRAM_RUN,$(corner))) \
	  if test -n "$$failed"; then echo "sram slew: failed at$$failed"; exit 1; fi

# Stitched netlist and chain lengths, written from the layout
CHECKS_NETLIST_DEF ?= $(CHECKS_DEF)
CHECKS_NETLIST = $(CHECKS_DIR)/netlist/dmc.v
CHECKS_CHAINS = $(CHECKS_DIR)/netlist/chains.f

check-netlist: $(CHECKS_NETLIST)

$(CHECKS_NETLIST): $$(CHECKS_NETLIST_DEF) tests/scan/scan_chains.tcl $$(SRAM_LEF)
	@echo "netlist: from $(CHECKS_NETLIST_DEF), log in $(CHECKS_DIR)/netlist/scan_chains.log"
	@mkdir -p $(CHECKS_DIR)/netlist
	@rm -f $@ $(CHECKS_CHAINS)
	@status=0; CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$(CHECKS_NETLIST_DEF) CHECK_NETLIST=$@.tmp CHECK_CHAINS=$(CHECKS_CHAINS) \
	  timeout 600 $(CHECKS_OPENROAD) tests/scan/scan_chains.tcl > $(CHECKS_DIR)/netlist/scan_chains.log 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_DIR)/netlist/scan_chains.log); test $$status -eq 0
	@mv $@.tmp $@

# Scan shift through every chain (CHECKS_SCAN_NETLIST, CHECKS_SCAN_LOG)
CHECKS_SCAN_NETLIST ?= $(CHECKS_NETLIST)
CHECKS_SCAN_LOG ?= $(CHECKS_DIR)/scan/scan.log

check-scan: $$(CHECKS_SCAN_NETLIST)
	@echo "scan: $(CHECKS_SCAN_NETLIST) in shift mode, log in $(CHECKS_SCAN_LOG)"
	@mkdir -p $(dir $(CHECKS_SCAN_LOG))
	@status=0; timeout 900 $(CHECKS_GATE_SIM) $(CHECKS_SCAN_NETLIST) tests/scan/tb_scan.sv --top tb_scan \
	  -f $(CHECKS_CHAINS) > $(CHECKS_SCAN_LOG) 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_SCAN_LOG)); test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECKS_SCAN_LOG)

# Unknown control outputs after reset (CHECKS_XCHECK_NETLIST, CHECKS_XCHECK_LOG)
CHECKS_XCHECK_NETLIST ?= $(CHECKS_NETLIST)
CHECKS_XCHECK_LOG ?= $(CHECKS_DIR)/xcheck/xcheck.log

check-xcheck: $$(CHECKS_XCHECK_NETLIST)
	@echo "xcheck: $(CHECKS_XCHECK_NETLIST) from X, log in $(CHECKS_XCHECK_LOG)"
	@mkdir -p $(dir $(CHECKS_XCHECK_LOG))
	@status=0; timeout 600 $(CHECKS_GATE_SIM) $(CHECKS_XCHECK_NETLIST) tests/xcheck/tb_xcheck.sv --top tb_xcheck \
	  > $(CHECKS_XCHECK_LOG) 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_XCHECK_LOG)); test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_XCHECK_LOG)

# Workload activity on the netlist
# The workload runs once to find its windows, then once for each window, with
# the activity of the design written from the window's start and the run cut
# at its end. A run of the bench that does not pass gives no activity, unless
# CHECKS_ACCEPT_BENCH_FAIL = 1 for a trial.
CHECKS_BENCH_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null),\
  $(BENCH_FILES),tb/tb_dmc_pkg.sv $(filter-out tb/tb_dmc_pkg.sv tb/tb_dmc.sv,$(wildcard tb/*.sv)) tb/tb_dmc.sv)
CHECKS_WORKLOAD_ARGS ?=
CHECKS_WORKLOAD = $(CHECKS_GATE_SIM) -Itb $(CHECKS_NETLIST) $(CHECKS_BENCH_FILES) --top tb_dmc +test=workload $(CHECKS_WORKLOAD_ARGS)
CHECKS_POWER_DIR = $(CHECKS_DIR)/power
CHECKS_ACCEPT_BENCH_FAIL ?= 0

# The simulator stops at the last event before a window's end, which at a
# core period of 10 ns can lie up to 1.7 ns before it. A grade gives its own
# tolerance; 1 ns holds at 12.5 ns.
CHECKS_WINDOW_TOLERANCE_PS ?= 1000

check-activity: $(CHECKS_POWER_DIR)/load.saif

$(CHECKS_POWER_DIR)/windows.txt: $(CHECKS_NETLIST) $$(CHECKS_BENCH_FILES)
	@echo "activity: workload run on $(CHECKS_NETLIST), log in $(CHECKS_POWER_DIR)/workload.log"
	@mkdir -p $(CHECKS_POWER_DIR)
	@rm -f $@
	@status=0; timeout 1800 $(CHECKS_WORKLOAD) --status $(CHECKS_POWER_DIR)/workload.status --status-ended \
	  > $(CHECKS_POWER_DIR)/workload.log 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_POWER_DIR)/workload.log) | grep -e 'workload:' -e FIGURE -e BENCH -e summary; \
	  test $$status -eq 0 && grep -q '^ran' $(CHECKS_POWER_DIR)/workload.status || { echo "activity: the workload run did not finish"; exit 1; }
	@if ! grep -q '^BENCH PASS' $(CHECKS_POWER_DIR)/workload.log; then \
	  if test "$(CHECKS_ACCEPT_BENCH_FAIL)" = 1; then echo "activity: WARNING the workload run did not pass, its activity is a trial only"; \
	  else echo "activity: the workload run did not pass"; exit 1; fi; fi
	@awk '$$1 == "FIGURE" && $$2 ~ /^(idle|load)_(start|end)_ns$$/ { value[$$2] = $$3 } \
	  END { if (length(value) != 4) exit 1; \
	        print value["idle_start_ns"], value["idle_end_ns"], value["load_start_ns"], value["load_end_ns"] }' \
	  $(CHECKS_POWER_DIR)/workload.log > $@.tmp || { echo "activity: the workload printed no idle and full-load windows"; exit 1; }
	@mv $@.tmp $@
	@echo "activity: windows (idle start, end, load start, end in ns) $$(cat $@)"

$(CHECKS_POWER_DIR)/idle.saif: $(CHECKS_POWER_DIR)/windows.txt
	$(call CHECKS_WINDOW_RUN,idle,1,2)

$(CHECKS_POWER_DIR)/load.saif: $(CHECKS_POWER_DIR)/windows.txt $(CHECKS_POWER_DIR)/idle.saif
	$(call CHECKS_WINDOW_RUN,load,3,4)

# Run the workload for the window in columns $(2) and $(3) of the windows
define CHECKS_WINDOW_RUN
@echo "activity: $(1) window on $(CHECKS_NETLIST), log in $(CHECKS_POWER_DIR)/$(1).log"
@rm -f $(CHECKS_POWER_DIR)/$(1).saif
@start=$$(awk '{ printf "%.0f", $$$(2) * 1000 }' $(CHECKS_POWER_DIR)/windows.txt); \
  end=$$(awk '{ printf "%.0f", $$$(3) * 1000 }' $(CHECKS_POWER_DIR)/windows.txt); \
  status=0; timeout 1800 $(CHECKS_WORKLOAD) --activity $(CHECKS_POWER_DIR)/$(1).saif.tmp --activity-scope tb_dmc.dut \
    --activity-from $$start -timeout $$end --status $(CHECKS_POWER_DIR)/$(1).status --status-ended \
    > $(CHECKS_POWER_DIR)/$(1).log 2>&1 || status=$$?; \
  stopped=$$(awk '$$1 == "timeout" { print $$2 }' $(CHECKS_POWER_DIR)/$(1).status); \
  test -n "$$stopped" && test $$((end - stopped)) -lt $(CHECKS_WINDOW_TOLERANCE_PS) \
    || { echo "activity: the $(1) run ended before $$end ps (status $$status)"; tail -5 $(CHECKS_POWER_DIR)/$(1).log; exit 1; }
@mv $(CHECKS_POWER_DIR)/$(1).saif.tmp $(CHECKS_POWER_DIR)/$(1).saif
@echo "activity: $(1) window written to $(CHECKS_POWER_DIR)/$(1).saif"
endef

# Idle against full-load power at one corner. Releases up to 2.0 were
# measured at the typical corner; later ones give the slow corner, at which
# every target holds. With CHECKS_POWER_SPEF the netlist is read with that
# SPEF, else the layout gives both.
CHECKS_POWER_CORNER ?= tt_025C_1v80
CHECKS_POWER_SPEF ?=
CHECKS_POWER_ENV = $(call CHECKS_LAYOUT_ENV,$(CHECKS_POWER_CORNER)) CHECK_SDC=$(CHECKS_FUNC_SDC) CHECK_SCOPE=tb_dmc/dut \
  CHECK_WINDOW_TOLERANCE_PS=$(CHECKS_WINDOW_TOLERANCE_PS) \
  CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_POWER_SPEF) CHECK_DEF=$(CHECKS_NETLIST_DEF)

check-power: $(CHECKS_POWER_DIR)/load.saif $(CHECKS_POWER_DIR)/idle.saif
	@echo "power: log in $(CHECKS_POWER_DIR)/idle_power.log"
	@status=0; $(CHECKS_POWER_ENV) \
	  CHECK_IDLE_ACTIVITY=$(CHECKS_POWER_DIR)/idle.saif CHECK_IDLE_WINDOW="$$(cut -d' ' -f1,2 $(CHECKS_POWER_DIR)/windows.txt)" \
	  CHECK_LOAD_ACTIVITY=$(CHECKS_POWER_DIR)/load.saif CHECK_LOAD_WINDOW="$$(cut -d' ' -f3,4 $(CHECKS_POWER_DIR)/windows.txt)" \
	  timeout 1800 $(CHECKS_OPENROAD) scripts/idle_power.tcl > $(CHECKS_POWER_DIR)/idle_power.log 2>&1 || status=$$?; \
	  $(call CHECKS_SHOW,$(CHECKS_POWER_DIR)/idle_power.log); \
	  test $$status -eq 0 && grep -q '^IDLE POWER PASS' $(CHECKS_POWER_DIR)/idle_power.log

# Bad inputs
# Each check runs once on a corrupted input and must fail for the expected
# reason:
#   gray    the placed layout with one read-pointer synchronizer moved across
#           the die (tests/cases/gray_far_synchronizer.sed)
#   clock   the functional constraints plus a clock-path slew limit that no
#           tree meets (tests/cases/clock_tight_slew.sdc), at the slow corner,
#           and once more with the write path's clock gate slowed four times
#           (tests/cases/clock_slow_gate.sdc), so that the core clock's skew
#           is over its limit
#   sram    the SRAM input slews against a limit of 0.05 ns, which the kit's
#           tables end at and no cell meets
#   scan    the netlist with one scan data pin of chain 6 tied low
#           (tests/cases/scan_broken_chain.sed)
#   xcheck  the netlist with the reset pin of the host_rd_valid flop tied
#           high (tests/cases/xcheck_tied_reset.sed)
#   power   the full-load activity and window given as the idle ones, so idle
#           power is all of full load
CHECKS_BAD = $(CHECKS_DIR)/bad

check-bad-inputs: $$(CHECKS_PLACED_DEF) $$(CHECKS_DEF) $(CHECKS_NETLIST) $(CHECKS_POWER_DIR)/load.saif $$(SRAM_LEF) $$(SRAM_LIB)
	@mkdir -p $(CHECKS_BAD)
	@echo "bad inputs: gray pointers with a far synchronizer"
	sed -f tests/cases/gray_far_synchronizer.sed $(CHECKS_PLACED_DEF) > $(CHECKS_BAD)/gray_far_synchronizer.def
	! cmp -s $(CHECKS_PLACED_DEF) $(CHECKS_BAD)/gray_far_synchronizer.def
	@! $(call CHECKS_LAYOUT_ENV,ss_100C_1v60) CHECK_WORK=$(CHECKS_BAD) CHECK_DEF=$(CHECKS_BAD)/gray_far_synchronizer.def CHECK_SDC=$(CHECKS_FUNC_SDC) \
	  timeout 900 $(CHECKS_OPENROAD) scripts/gray_skew.tcl > $(CHECKS_BAD)/gray.log 2>&1
	@grep -e '  over' -e '^GRAY SKEW FAIL' $(CHECKS_BAD)/gray.log
	@echo "bad inputs: clock tree against a clock-path slew limit of 20 ps"
	@! $(call CHECKS_LAYOUT_ENV,ss_100C_1v60) CHECK_WORK=$(CHECKS_BAD) CHECK_DEF=$(CHECKS_DEF) CHECK_MODE=func \
	  CHECK_SDC="$(CHECKS_FUNC_SDC) tests/cases/clock_tight_slew.sdc" \
	  timeout 1800 $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(CHECKS_BAD)/clock.log 2>&1
	@grep -m 3 'FAIL clock .*: slew' $(CHECKS_BAD)/clock.log
	@grep '^CLOCK TREE FAIL' $(CHECKS_BAD)/clock.log
	@echo "bad inputs: clock tree with one core clock gate slowed four times"
	@! $(call CHECKS_LAYOUT_ENV,ss_100C_1v60) CHECK_WORK=$(CHECKS_BAD) CHECK_DEF=$(CHECKS_DEF) CHECK_MODE=func \
	  CHECK_SDC="$(CHECKS_FUNC_SDC) tests/cases/clock_slow_gate.sdc" \
	  timeout 1800 $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(CHECKS_BAD)/clock_skew.log 2>&1
	@grep 'FAIL clock core_clk: skew' $(CHECKS_BAD)/clock_skew.log
	@grep '^CLOCK TREE FAIL' $(CHECKS_BAD)/clock_skew.log
	@echo "bad inputs: SRAM input slews against a limit of 0.05 ns"
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-sram-slew CHECKS_SRAM_SLEW=0.05 \
	  CHECKS_SRAM_CORNERS=ss_100C_1v60 CHECKS_DIR=$(CHECKS_BAD) > $(CHECKS_BAD)/sram_slew.log 2>&1
	@grep -m 3 'FAIL .*u_macro/.*: slew' $(CHECKS_BAD)/sram/sram_slew_ss_100C_1v60.log
	@grep '^SRAM SLEW FAIL' $(CHECKS_BAD)/sram/sram_slew_ss_100C_1v60.log
	@echo "bad inputs: scan shift with a broken chain"
	sed -f tests/cases/scan_broken_chain.sed $(CHECKS_NETLIST) > $(CHECKS_BAD)/scan_broken_chain.v
	! cmp -s $(CHECKS_NETLIST) $(CHECKS_BAD)/scan_broken_chain.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  CHECKS_SCAN_NETLIST=$(CHECKS_BAD)/scan_broken_chain.v CHECKS_SCAN_LOG=$(CHECKS_BAD)/scan.log > /dev/null 2>&1
	@grep 'chain 6 .*does not flush' $(CHECKS_BAD)/scan.log
	@echo "bad inputs: reset check with the host_rd_valid flop never reset"
	sed -f tests/cases/xcheck_tied_reset.sed $(CHECKS_NETLIST) > $(CHECKS_BAD)/xcheck_tied_reset.v
	! cmp -s $(CHECKS_NETLIST) $(CHECKS_BAD)/xcheck_tied_reset.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xcheck \
	  CHECKS_XCHECK_NETLIST=$(CHECKS_BAD)/xcheck_tied_reset.v CHECKS_XCHECK_LOG=$(CHECKS_BAD)/xcheck.log > /dev/null 2>&1
	@grep 'host_rd_valid is unknown' $(CHECKS_BAD)/xcheck.log
	@echo "bad inputs: idle power with the full-load activity in the idle window"
	@! $(CHECKS_POWER_ENV) CHECK_WORK=$(CHECKS_BAD) \
	  CHECK_IDLE_ACTIVITY=$(CHECKS_POWER_DIR)/load.saif CHECK_IDLE_WINDOW="$$(cut -d' ' -f3,4 $(CHECKS_POWER_DIR)/windows.txt)" \
	  CHECK_LOAD_ACTIVITY=$(CHECKS_POWER_DIR)/load.saif CHECK_LOAD_WINDOW="$$(cut -d' ' -f3,4 $(CHECKS_POWER_DIR)/windows.txt)" \
	  timeout 1800 $(CHECKS_OPENROAD) scripts/idle_power.tcl > $(CHECKS_BAD)/power.log 2>&1
	@grep -e '^FIGURE idle_power_pct' -e '^FAIL idle power' $(CHECKS_BAD)/power.log
	@echo "bad inputs: every check failed as it must"

# Cells of the routed layout by stage, region and the limit they serve
# The stages' databases are read by the place-and-route tool, which wrote them.
INVENTORY_DIR = $(CHECKS_DIR)/inventory
INVENTORY_STAGES = synthesis:1_synth floorplan:2_1_floorplan placement:3_3_place_gp \
  placement_repair:3_4_place_resized clock_tree:4_1_cts global_route:5_1_grt detailed_route:5_2_route final:6_final
INVENTORY_LAYPNR = timeout 900 $(LAYPNR) -no_splash -threads 2 -exit

.PHONY: inventory
inventory: $$(CHECKS_FLOW_RESULTS)/6_final.odb
	@mkdir -p $(INVENTORY_DIR)
	@for item in $(INVENTORY_STAGES); do \
	  stage=$${item%%:*}; file=$${item#*:}; nets=0; test $$stage = final && nets=1; \
	  echo "inventory: listing $$file"; \
	  INVENTORY_ODB=$(CHECKS_FLOW_RESULTS)/$$file.odb INVENTORY_OUT=$(INVENTORY_DIR)/$$file.txt INVENTORY_NETS=$$nets \
	    $(INVENTORY_LAYPNR) scripts/cell_inventory.tcl > $(INVENTORY_DIR)/$$file.log 2>&1 \
	    || { tail -5 $(INVENTORY_DIR)/$$file.log; exit 1; }; \
	done
	$(PYTHON) scripts/cell_inventory.py --liberty $(call CHECKS_CELL_LIB,ss_100C_1v60) --timing-stages clock_tree,global_route \
	  $(foreach item,$(INVENTORY_STAGES),--stage $(word 1,$(subst :, ,$(item)))=$(INVENTORY_DIR)/$(word 2,$(subst :, ,$(item))).txt) \
	  | tee $(INVENTORY_DIR)/inventory.txt
	@grep -q '^INVENTORY DONE' $(INVENTORY_DIR)/inventory.txt
